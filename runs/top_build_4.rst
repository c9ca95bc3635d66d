Top's fourth build on the signed-off tile
=========================================

The top's third build was placed and routed on the views of the tile's
fifth build, which never signed off. Once the tile signed off
(signoff_tile_10, runs/tile_eco_8.rst), the top was built again on its
views from placement on. `make top-tile-view` copied the repaired tile's
abstract (tile_abstract_9), whose LEF is byte for byte the one the
floorplan had read, so the floorplan stood.

Port buffers at their pins (top_place_10)
-----------------------------------------

After the third build's global route and its repair, the 32 reg_rdata
outputs and reg_ack read 390 to 858 ps of slew at SS against 320 ps
(rdata_est_1). Each is driven by the port buffer that the flow's
buffer_ports adds, and global placement had left those buffers next to the
register block, 228 to 290 um from their pins at the south end of the west
edge: a buffer on a two-pin line gives the same wire length anywhere along
it. The resizer buffered the long nets inside the block but never the net
from such a buffer to its output port.

flow/lpm_top/port_buffers.tcl, sourced after global placement, now moves
every port buffer that stands more than 20 um from its pin to the core's
edge next to the pin, 137 of 247. The long net is then inside the block,
and the resizer of the next step buffers it. In the fourth build's
placement reg_rdata[31]'s port net has 0.4 fF of wire (58.7 fF at the
third build's global route). Placement estimates with ideal clocks:
setup -7.5 ps, TNS -70.5 ps at WC, hold -0.1 ps at BC, 52,851 cells, 0.6%
SLVT. `make top-place` took 8 min 8 s on 6 threads.

Tree stage (top_cts_7)
----------------------

On the tile's insertion of 336.7 ps at WC: a root chain of 11 BUFx4, and a
register mean of 608.1 ps for clk and 452.2 ps for reg_clk at WC. The port
hold chains took 473 buffers on 96 ports, and the repair then put 2,479
hold buffers to the 15 ps margin. Hold was +13.79 ps. Setup missed only at
9 scan outputs, down to scan_out[1] at -51.18 ps (TNS -266.7 ps). No
register endpoint missed. The stage took 21 min 59 s on 6 threads.

The scan outputs of the tiles' chains leave a tile's scan_out pin and run
to the south edge with no register in the top. The tile keeps 400 ps of
the cycle for its own last flop and wire, and the top's func budget gives
the chip 500 ps outside the top, so the top's wire has about 70 ps, less
the uncertainty. The two budgets cannot both hold for the far tiles
(doc/design_review.rst).

Global route (top_grt_6)
------------------------

11 min 49 s on 8 threads. No overflow. repair_design put 132 buffers on 70
slew nets, and setup repair reached +1.22 ps on the global route's
estimates, scan outputs included. Then 463 hold buffers to the 15 ps margin.

Detailed route (top_route_6, top_drt_6)
---------------------------------------

The first detailed route (8 threads) read 28,413 violations after its
first iteration and 6,464 after its second. It was killed by the kernel
for lack of memory (signal 9) after 1 h 7 min. Three runs were then live.
One was the top's route, at a 30.8 GB peak. One was a second pass of the
tile's late ECO, at about 12 GB. The third was a stray detailed route of
the tile's base variant (9 GB), left running when late_eco_tile_abstract_1
was stopped. The stray was stopped, and the top's detailed route started
again from the same global route on 10 threads (top_drt_6). Beside it ran
the late ECO on 5 threads, whose OpenROAD processes were marked to be
killed first if memory ran out. The second run's first iteration gave the
same 28,413 violations.

The second detailed route reached 0 violations after nine iterations
(28,413, 6,464, 5,128, 195, 11, 3, 3, 3, 0) in 1 h 13 min with the fill
cells (top_drt_6). The final stage ran through ORFS's own targets
(top_final_4). make's check of the tile's ideal-clock view would have read
the tile's base placement, which a partial rebuild had overwritten, and
rebuilt the top from placement.

Flow extraction (top_ext_2)
---------------------------

With sign-off's func branch of the constraints: setup -31.33 ps at
scan_out[3] and three register endpoints from -2.72 to -0.02 ps, TNS
-34.5 ps. Hold -9.81 ps at a context register's SI pin and -7.33 ps at
u_regs_host.address_q[0]. 196 slew violators at SS, led by the scan enable
tree's inputs at up to 459.3 ps. No register-port output is among them.

Partial sign-off (signoff_top_9, signoff_top_10)
------------------------------------------------

`signoff run signoff/lpm_top.toml -j 8 --only ...` ran the timing, layout
and LVS checks on this build in 13 min 17 s. With --only the run is no
sign-off. Design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, power, IR and DRC were not run in it.

* Setup in func: -2.72 ps at SS on 3 of 22,616 endpoints, arbiter to
  arbiter (-85.9 ps on 531 in the second build).
* Output setup: -21.1 ps at scan_out[3] from u_tile_0.
* Hold: -9.95 ps at SS on reg_addr[0] to u_regs_host.address_q[0]; -3.1 ps
  at TT and -5.4 ps at FF at scan_in[16] to a context register's SI pin.
* Shift: setup -443.3 ps at SS from scan_en into the reg_clk registers'
  SE pins (-565.45 ps in the second build).
* Slew: 196 pins at SS. No capacitance violator.
* Passed, with nothing failing under their pending rows any more, which
  were removed: clock slew (234.0 ps at TT in the second build), LVS (the
  short through u_tile_1), the macro check of the tile cell, capacitance,
  and levels.
* Grid failed on 4,492 supply pins on no net, all on clock buffers. The tree
  stage marks every clock buffer dont_touch so that repair keeps the
  tree's balance, and global_connect skips such instances (ODB-0383 in the
  tree stage's log). The final stage now takes the mark off before its
  global_connect (flow/lpm_top/final_report_pre.tcl, 2,246 instances). The
  final stage ran again (top_final_5), and `--only grid,power,ir`
  (signoff_top_10) passed grid and power, 236.27 mW. The IR drop was 1.41%
  (9.85 mV) against 2% on the fourth build's grid, where the second build
  read 8.61%. Nothing failed under the IR row, and it was removed.

The flow's own drop analysis in the final report reads 11.37% and 10.72%
worst on the same database. Sign-off's analysis feeds the grid at its M9
pin shapes, as the specification's bump array does. Why the flow's reading
differs was not traced.

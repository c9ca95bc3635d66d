Top's first whole sign-off run
==============================

``signoff run signoff/lpm_top.toml -j 4`` on the routed top of the second
build (top_drt_4, top_final_2), in both modes and at every corner
(signoff_top_3). The top's database is the base variant, routed on the
tile's view after its first tree, with the repaired tile's GDS merged; the
tile's views and GDS are those of ``build/lpm_top/tile_view``, from
tile_eco_2. The run took 3 h 31 min, most of it in DRC, beside the tile's repair stage and the
top's own.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL lpm_top (not signed off): 18 passed; failed: gatesim, rtl, macros, power, ir, drc, clocks, levels, record; open: lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, placement, design, structure, grid, equiv, crossings,
parasitics, corners, bench, routing, coverage, constrained, sdc, mutants and
goals. ``levels`` failed because the tile's own report then said FAIL
(signoff_tile_4), and ``record`` because runs/signoff.csv had no row for the
top.

Slack and electrical
--------------------

The figures repeat signoff_top_1: setup -85.9 ps at SS on 531 of 22,726
endpoints inside the top (arbiter to a lane's valid register), output setup
-18.9 ps on 2 scan outputs, hold -4.4 ps at FF on 2 endpoints, slew on 733
pins at SS and capacitance on 35. The setup path reads 0.97 ns of logic
from ``u_search.u_arbiter.first[0]`` through 20 cells, with its launch clock
68 ps later than its capture clock once the common path's pessimism (49 ps)
is taken off: the launch branch's two lowest buffers drive 31 and 32 fF,
the capture branch's 18 and 19 fF. Both the tree and the logic take part.

Clocks
------

.. code-block:: text

   fail slew/func/TT: 234.01 ps (at most 60), u_regs_host.command_row[4]$_DFFE_PP_/CLK; 40 of 10209 pins over

That register's clock net, ``net1391``, comes from ``wire1392``, a
BUFx16f that the route's repair put on the reg_clk leaf net
``clknet_3_6__leaf_reg_clk_regs``. Its 18 loads span 100 by 72 um. The
repair stage's clock sizing reads only nets that the tree marks as clock
nets, and this one is not.

Macros and LVS: the tile's obstruction band
-------------------------------------------

.. code-block:: text

   fail lef/lpm_tile: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail shorts: 1 shorts: net1015 to net1306 to net1308 to reg_rdata[0]

Both come from the tile view that the top was floorplanned and routed on,
the run-time abstract after the tile's first tree. Its obstruction on M1 to
M6 ends at y 127.463 um in the tile, and the routed tile's at 128.039 um; the
tile is 128.52 um tall. u_tile_1 sits at (4.032, 8.112) um mirrored about x,
so the band lies from y 8.593 to 9.169 um in the top, along the register
port's logic. The DEF shows the three nets routed through it on M2, 0.5 to
0.8 um inside the tile:

.. code-block:: text

   - net1308 ( input173 A ) ( wire1309 Y ) + USE SIGNAL
   + ROUTED M3 ( 107829 5895 ) ( * 8721 )
   NEW M2 ( 107829 8721 ) ( 230121 * )
   ...
   - reg_rdata[0] ( PIN reg_rdata[0] ) ( output207 Y ) + USE SIGNAL
   ...
   NEW M4 ( 924 8796 ) ( 233613 * )

A scan of every top net's wire against the band (``flow/lpm_top/eco_tile_band.tcl``)
finds 8 nets: reg_rdata[0], reg_rdata[11], reg_rdata[25], reg_rdata[31],
net1015, net1304, net1306 and net1308. Sign-off's trace of the GDS joins
four of them through the tile's own metal. The other three tiles' bands lie
along the die's north and south edges, where the top has no wire.

Power and IR
------------

.. code-block:: text

   fail period/reg_clk: the workload test=workload,reg_period_ns=1.3 runs reg_clk at 1.3 ns, and the mode func signs it off at 4 ns; pass the bench that period in power.workload
   error run: the workload's power is not known (...)

The bench's workload run drives reg_clk at 1.3 ns. signoff/lpm_top.toml now
names the workload with the bench's default reg_clk of 4 ns for power
(``[power] workload = "+test=workload"``). A first try without the plus sign
(signoff_top_4) stopped on ``power.workload is plusargs, or one of the
bench's runs``. With it (signoff_top_6, ``--only power,ir --record``), power
passes at 236.4 mW, each tile counting with the 50.1 mW of its own run, and
IR drop fails:

.. code-block:: text

   fail drop/VDD: 8.6133 % (at most 2), 60.3 mV at u_tile_2 (345.261, 212.685)
   fail drop/VSS: 7.1067 % (at most 2), 49.7 mV at u_tile_3 (584.541, 65.115)
   note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

Each rail's M9 straps are its pins, every 50 um over the whole die, so the
drop is not in reaching the straps. In ``ir/VDD.voltage.csv`` the four lowest
voltages are the tile instances' own supply nodes (0.6397, 0.6412, 0.6508
and 0.6525 V), and the lowest of the top's own cells, a filler in the west
channel at (110.5, 142.6) um, reads 0.6656 V. The tiles' current comes down
through the sparse M7 straps (a pair every 21.6 um, ``flow/lpm_top/pdn.tcl``)
to their M6 pins. That path has not been read further.

Gate-level simulation
---------------------

Every run from a random start fails at the first clock edge, and every run
from all ones passes:

.. code-block:: text

   [1000] %Error: lpm_bank_queue.v:68: Assertion failed in lpm_tb.dut.u_u_tile_2.banks[0].u_bank.u_queue: 'assert' failed.

At the top, the tiles are simulated as their RTL, and the random start fills
their registers too. The tile's reset comes from the top's core reset
synchronizer, which has no asynchronous clear and so reaches the tiles two
clock edges after power-up. The queue's assertion, checked whenever reset
is low, reads the power-up count at the first edge. The fix is in the RTL:
the check starts at the first reset. A synthesis of the tile with that
change, in a scratch folder, gave a netlist whose cell list differs from the
built tile's, while the unchanged RTL gave the built tile's cell list
exactly. The change therefore waits for the next build of both levels, and
the miss stands in signoff/pending.

RTL against the final netlist
-----------------------------

.. code-block:: text

   fail registers: 571 of 9851 registers' next states differ from the RTL: cfg_valid, u_regs_core.cfg_ack_selected, u_regs_core.cfg_rdata_q[0], ... and 566 more
   fail macros: 6 of 2292 macro inputs differ from the RTL: u_tile_3/cfg_valid, u_tile_3/rst_n, u_tile_2/rst_n, u_tile_1/cfg_valid, u_tile_1/rst_n and 1 more

The check's ``points.txt`` lists 1 register that differs (``cfg_valid``), 570
unmatched, 483 undecided and 833 points only in the final netlist. The
equivalence of the final netlist with the synthesized one passes, so the
difference, if it is one, is already in synthesis. This has not been
diagnosed further.

DRC
---

.. code-block:: text

   fail rule/M2.S.6: 185 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   fail rule/M3.S.6: 952 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (198.38, 73.84) ...
   fail rule/V1.M2.EN.2: 12114 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/V1.S.3: 5 of 'Min. corner-to-corner spacing between two V1 instances ...

Every marker of these five rules in ``drc/violations.txt`` lies inside a
tile's outline (V1.M2.EN.2: 1,819, 2,812, 3,017 and 4,466 in tiles 0 to 3),
none in the top's own area. They are the rules that the tile's GDS broke
while its database had lost the router's patches (signoff_tile_4); the two
M4.S.2 markers fall, in u_tile_1's own coordinates, at (194.353, 62.796) um,
the place of the five M4 markers on net ``_00921_`` in that run. The top's GDS
had the tile of tile_eco_2 merged. The tile built again with its patches
(tile_eco_3) passes its own DRC (signoff_tile_5), and the top's GDS has been
merged again with it (top_gds_3). LVS and the macro check on that GDS gave
the same short and the same tile cell as above (signoff_top_5); its DRC was
stopped after 71 of 392 windows so that other runs could end before
landing. A second DRC run on that GDS, on 14 jobs (signoff_top_7), was
stopped after 180 windows in 43 min, again for landing; no verdict came of
either.

Tile placement with scan stitched
=================================

``make tile-place`` takes ``lpm_tile`` at ``QUEUE_DEPTH`` 8 through
synthesis, floorplan and placement on 8 threads. The flow swaps every flop
for a scan flop after the floorplan, stitches four chains by location after
global placement and reports timing after detailed placement
(``3_tile_placed_timing.rpt``). Timing is at the slow corner (WC: SS,
0.63 V, 100 C) with ideal clocks, placement parasitics, 5% derates on cells
and nets, 10% on the macros and 30 ps of setup uncertainty. Four runs
decided the setup of the scan enable, the chains and the supply pins.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO FLW-0921] tile: cells 3594.7 um2 (flops as scan flops), macros 11235.8 um2, core 217.3 x 126.4 um = 27464.3 um2, utilization 54.0%
   [INFO FLW-0936] bank channels 19.87 um wide
   [INFO FLW-0942] pins: 332 on the south edge within 66.6 um of the corner, 254 on the east edge within 51.6 um
   [INFO FLW-0912] scan: 3990 flops on 37 clock branches
   [INFO FLW-0908] scan: chain 0, 997 flops, scan_in[0] to scan_out[0]
   [INFO FLW-0908] scan: chain 3, 998 flops, scan_in[3] to scan_out[3]

The placer pulls most of the bank logic toward the pins in the southeast.
The channels of banks 2 and 3 fill, the channel of bank 0 holds few cells
and the west third of the southern strip stays empty. The picture (macros
grey, flops blue, other cells green, pins orange) is
``build/lpm_tile/reports/asap7/lpm_tile/base/3_place.png`` from
``make tile-picture``.

The scan enable
---------------

The first placed run met every functional path but missed setup by 85 ps
on the scan enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_config.sweep_active$_SDFFE_PP1P_
        59   70.6   82.7  187.1  984.2 v place7668/Y (BUFx10_ASAP7_75t_L)
                                -85.2   slack (VIOLATED)

The functional constraints then timed ``scan_en`` at 1 GHz with the same
600 ps input budget as the other ports, across 3,990 scan flops and 36 clock
gates. The chains are stitched after global placement, so the net only saw
the slew and load repair of the resizing step. A setup repair after that
step brought the placed slack to +1.0 ps, but the clock tree that followed
left the scan enable 67 ps short again, and hold repair on the shift paths
ran out of buffers (``RSZ-0060 Max buffer count reached`` after 5,231).

We now hold ``scan_en`` at 0 by case analysis in the functional constraints,
as the functional mode is defined, and time shift in its own mode at
100 MHz. The scan flops' ``SI`` checks have an unconditional arc in the
kit's Liberty, so the flow still repairs hold on the shift paths with
``scan_en`` held (a check on one ``SI`` pin read the same 18.35 ps hold
slack with and without the case analysis). The setup repair step was
removed again.

The hold misses came mostly from shift paths that cross between clock
branches, where a clock gate adds its delay to one side. The chains now
keep the flops of each branch together, ordered by location within the
branch, and the branches follow each other from west to east. The hold
margin of the flow went from 15 ps to 6 ps, enough for the 4 to 6 ps by
which hold inside a block reads worse in flat timing.

===============================  ==============  ==============  ==============
figure (WC, after detailed       scan_en timed   with setup      scan_en held,
placement)                                       repair          chains by branch
===============================  ==============  ==============  ==============
setup WNS                        -85.2 ps        +1.0 ps         +76.7 ps
setup TNS                        -33,802 ps      0 ps            0 ps
hold WNS (BC, before repair)     -3.2 ps         -3.2 ps         -3.2 ps
standard cells                   21,798          21,808          21,695
SLVT cells                       0               33 (0.2%)       0
design area                      14,915 um2      14,920 um2      14,902 um2
===============================  ==============  ==============  ==============

Worst paths
-----------

In the last run the ten worst endpoints are response outputs of banks 0
and 1, the two banks farthest from the pins, at +76.7 to +83.7 ps:

.. code-block:: text

     2   12.8  129.6  113.2  113.2 v banks[1].u_bank.response_best_index[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   17.8   42.2   81.8  195.1 v place7552/Y (BUFx5_ASAP7_75t_L)
     1    0.7   28.9   46.6  241.7 ^ _27932_/Y (INVx1_ASAP7_75t_L)
     1   10.2   66.0   50.8  292.5 ^ output469/Y (BUFx2_ASAP7_75t_L)
                             293.3   data arrival time
                              76.7   slack (MET)

The response register's ``QN`` also drives the next flop of its chain, and
its slew of 130 ps costs about 40 ps of the 293. The worst register path is
+130.1 ps, from the sweep's active flag through the queue's write select to
a queue slot of bank 1. The worst clock-gate enable is +144.0 ps with ideal
clocks. The worst input path (``probe_word[67]`` to its input register) has
+278.9 ps. In the second run, the bank read of cycle 4 was the worst
functional path at +92.5 ps: 240 ps for the macro read with its 10% derate,
as the plan estimated, 275 ps for the compare's XNOR tree, and 185 ps of
wire from bank 0's channel to a response register that the placer had put
near the pins.

Hold is repaired after the clock tree. Before that, the worst hold paths
at the fast corner miss by up to 3.2 ps, from configuration registers to
the macros' write data and from input ports to the input registers.

Supply pins and the floorplan checks
------------------------------------

The project's placed-design check (``make tile-check``) then failed on the
third run's database:

.. code-block:: text

   place6090/VDD is on no POWER net
   check_placed: FAIL 5416 supply pins unconnected

The cells that placement adds (repair buffers, the scan output buffers) had
no supply connection, because the grid's connection rules were applied only
when the grid was built. The detailed placement hook and the clock tree hook
now run ``global_connect``. A fourth run with the final scripts gave the
same timing and cell counts as the third, and the checks passed:

.. code-block:: text

   check_placed: PASS lpm_tile
   check_floorplan: ok   starting utilization 54.0% (target 54%)
   check_floorplan: ok   8 bank macros in mirrored pairs around channels of at least 18.0 um
   check_floorplan: ok   4 scan chains of 997 998 997 998 flops
   check_floorplan: PASS lpm_tile

Not checked here
----------------

Routing congestion was not measured beyond the placer's estimate (6.6% of
tiles over capacity during routability-driven placement). The clock tree,
routing and sign-off timing follow in later runs.

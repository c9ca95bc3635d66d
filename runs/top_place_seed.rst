Top placement with the search registers seeded
==============================================

The top's worst setup paths at sign-off run from the arbiter to the lanes,
the probe queues and the arbiter itself, and each crosses the top cell up
to three times (``runs/top_rc_correlation.rst``). Placement is driven by
wire length alone, so the arbiter, lane and response registers followed
their many nets out to the tile pins and their logic spread over both
halves. We now hold these 786 registers on a grid in the middle of the top
cell (x 295 to 340 um, y 100 to 140 um) during global placement, with the
lanes of the west tiles on the west side of the block and those of the
north and east tiles on its east side. They are released before
legalization. ``flow/lpm_top/place_seed.tcl`` places them and
``flow/lpm_top/global_place_post.tcl`` releases them.

All three runs are scratch placements of the top on the run-time views
of the fourth tile build (placed and after its tree), from the same
synthesis. Timing is the placement estimate at WC with ideal clocks.

First trial
-----------

The seed took setup before repair to -166.3 ps. After the repair the worst
path was a scan input into the north tile:

.. code-block:: text

     1   90.7   29.0   32.1  438.6 ^ input204/Y (BUFx24_ASAP7_75t_SL)
              1444.5  478.5  917.1 ^ u_tile_2/scan_in[1] (lpm_tile)
                             -58.4   slack (VIOLATED)

The tile's timing views have no slew limit on their pins, so repair never
saw the 1444 ps at the tile pin and left the 200 um net unbuffered. The
same gap leaves every long net into a tile to repair at the later stages.
We did not check how many of the 733 slew misses of the last sign-off run
it explains. The func constraints
now set the kit's 320 ps limit on the whole design, and repair_design then
buffered 1,013 nets.

The repair also swapped 43 scan flops to SLVT, which the flow undoes right
after it (``flow/common/flop_vt.tcl``). That undo took TNS from -83.6 ps to
-2,301 ps. A trial on the placed database showed that a repair pass with
``-skip_vt_swap -skip_crit_vt_swap`` swaps no flop and recovers the loss
(-2,301 ps to -89.2 ps in 300 rounds), so a second pass of that kind now
follows the first at placement and after the tree.

Seed against no seed
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - no seed (top_noseed_2)
     - seed (top_seed_2)
   * - setup before repair
     - -334.7 ps, 929 endpoints
     - -166.3 ps, 469 endpoints
   * - TNS before repair
     - -93.2 ns
     - -29.2 ns
   * - setup after placement
     - -22.7 ps
     - -5.3 ps
   * - TNS after placement
     - -369.5 ps
     - -54.8 ps
   * - flops swapped back to LVT
     - 89
     - 42
   * - SLVT cells
     - 1.4%
     - 0.6%
   * - wire length at the end of global placement
     - 640,493 um
     - 640,701 um
   * - cells
     - 52,789
     - 52,741

The seed halves the worst slack before repair at the same wire length.
The worst paths after placement are now inside the context groups
(``step_pick_q`` to ``head_early``, -5.3 ps), and the arbiter's own paths
are within 5 ps. The scan enable's paths into the ``reg_clk`` registers,
which now have a buffer tree of their own, read +65.3 ps.

Not checked
-----------

These are placement estimates. Whether the arbiter's paths keep their
gain on routed wires is seen only at global route and after extraction,
which this trial did not reach. The seed block's local density was not
measured, and the congestion map was not read.

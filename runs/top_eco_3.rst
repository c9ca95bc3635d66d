Repair stage on the top's fourth build
======================================

The top's fourth build (runs/top_build_4.rst) was routed with no violation
and its partial sign-off run (signoff_top_9) missed setup by 2.72 ps on 3
endpoints, output setup by 21.1 ps at scan_out[3], hold by 9.95 ps on 2 port
paths and data slew on 196 pins at SS, the scan enable tree's inputs worst
at 459.3 ps. The repair stage (`make top-eco`, flow/lpm_top/eco_repair.tcl
around flow/common/eco_repair.tcl) had not run on this build. It was run
through ORFS's own targets with the commands of `make top-eco`, since make's
tile stamps no longer match the build folder (runs/top_build_4.rst).

Before the run
--------------

Three changes were made to the stage, each for a cause read in the
database or the tools:

* The stage read sign-off's func constraints, with scan_en held low by a
  case analysis. OpenROAD's repair_design skips every driver that the timer
  holds constant, so it would never have seen the scan enable tree, whose
  inputs are the worst of the 196 slew misses, while sign-off judges their
  slew in both modes. The top's stage now reads the flow's branch of
  constraints/lpm_top_func.sdc, with scan_en free, as the top's earlier
  stages do. Its setup paths are left to shift there, and its hold paths
  into clk are repaired.
* The second build's band and tile-cell scripts (eco_tile_band.tcl,
  eco_tile_master.tcl) are gone. The fourth build was placed on the
  signed-off tile's views, so its tile cell is the one sign-off compares
  (the macro check passed in signoff_top_9), and the band script would have
  stopped on the tile's new obstructions, which have many rectangles a
  layer.
* Every net is routed again on the incremental global route's guides, as
  in the tile's stage, since routing only the touched nets stalled at 299
  violations on the tile (tile_eco_8).

top_eco_2: stopped on a held clock buffer
-----------------------------------------

The first run stopped after 2 minutes in the clock resize::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance tile_clock_trunk1_0

The top's tree stage holds every clock buffer (dont_touch,
flow/lpm_top/cts_timing.tcl), so that data repair stays off the clock
nets, and the top's clock slew already passed sign-off (signoff_top_9). The
top's stage now sets ECO_CLOCK_RESIZE to 0.

top_eco_3
---------

The second run took 1 h 18 min 32 s on 10 threads with a peak of 35.0 GB,
of which the detailed route took 1 h 4 min 36 s. From the stage's log
(build/lpm_top/logs/asap7/lpm_top/eco/6_eco.log):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before repair, on the routed top's own extraction
     - setup -31.33 ps (scan_out[3]), hold -9.81 ps, 196 slew pins over
   * - repair_design, 3% slew margin
     - 94 buffers on 54 nets
   * - setup repair (worst slack and 5% of failing endpoints)
     - 40 endpoints; 195 cells resized (189 of them Vt swaps); -9.41 ps
       left at scan_out[3] on the stage's estimates
   * - hold repair, 3 ps margin
     - 3 buffers; +3.20 ps
   * - legalization, unchanged cells held in place
     - 288 new or resized cells, largest move 9.8 um
   * - detailed route of all 59,960 signal and clock nets
     - violations after each iteration: 28,615, 6,290, 5,162, 261, 18,
       10, 3, 3, 3, 0
   * - after repair, the stage's own extraction
     - setup -4.24 ps, hold +4.98 ps, 3 slew pins over (357.67 ps at
       _74514_/B)

Sign-off's parasitics read better on setup than the stage's extraction.
`signoff run signoff/lpm_top.toml --only slack,electrical -j 3` on the
repaired top (signoff_top_15):

* func setup, output setup and hold met at every corner: setup +10.40 ps
  at SS (the arbiter, u_search.u_arbiter.first[0] to fill[0][43]); hold
  +9.47 ps at SS (reg_addr[0]), +9.45 ps at TT and +5.86 ps at FF
  (scan_in[20] to a context register's SI pin);
* output setup +6.69 ps at SS at scan_out[3] from u_tile_0 (-21.1 ps
  before): the setup repair's Vt swaps and sizing on that path were enough
  for the 500 ps func budget;
* slew: 3 pins over at SS, worst 357.7 ps at _74514_/B (320 ps limit), and
  none at TT or FF. _74513_, an OA211x2 at x = 431.0 um, drives
  _74514_ at x = 266.1 um through a two-pin net of 165 um. The base route
  had the same cells at 390 to 400 ps of slew on other pins of this group
  (signoff_top_9), and the repair brought those under the limit; routing
  every net again then moved these three over.
* shift: scan_en to the reg_clk chain -479.6 ps at SS (-443.3 ps before),
  the constraint arithmetic of signoff/pending.

The pending rows of func setup, output setup and hold were removed, and the
slew row now carries the three pins. A second pass of the stage on its own
extraction would repair them, at the cost of another detailed route of the
whole top (about 65 minutes) or an incremental one, which has not been
tried at the top.

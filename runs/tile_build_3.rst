Tile rebuilt with its own clock plan
====================================

The tile was built again from synthesis at 932ac6f with three changes that
the first sign-off run (``runs/signoff_tile_1.rst``) called for, each run on
8 threads through ``make tile-final``.

Changes
-------

* Clock plan (``flow/lpm_tile/cts_plan.tcl``). The tree builder put the
  eight SRAMs on a macro tree of their own and balanced it against the
  registers with a root chain of eight delay buffers. The SRAM clock pins
  now leave the clk net before the tree, the clock wires are estimated on
  M5, and ``cts_timing.tcl`` hangs each SRAM on a leaf of its own after the
  tree.
* Repair margins. Long lane nets that the global-route estimates kept under
  the slew limit reached 685 ps once extracted, so repair now works to a
  slew margin of 30%, a capacitance margin of 10% and 20 ps of setup slack.
* A repair stage on the routed database (``make tile-eco``) in a variant of
  its own, so that the base variant's routed database stays as routed.

First attempt: SRAM leaves on the feed net
------------------------------------------

The tree came out 302.4 ps deep at WC (against 464.4 ps before), with six
of the builder's delay buffers left between the clock gates' tree and the
registers' (eight before). Each SRAM leaf was fed straight from the net
that feeds the nearest register leaf. At global route that net reached 90
um north to the macros, and one register leaf behind it read 185.7 ps of
wire at BC:

.. code-block:: text

   clknet_3_3_0_clk_regs (net)
                556.82  185.66  344.79 ^ clkbuf_leaf_15_clk_regs/A (BUFx12_ASAP7_75t_L)
    395.49 setup skew
                               -141.08   slack (VIOLATED)

Hold repair at global route stopped at -141.4 ps (RSZ-0064) and setup at
-57.3 ps. The run was stopped at the start of detailed routing.

Second attempt: a tap beside the feed
-------------------------------------

Each SRAM leaf now hangs behind a tap buffer beside the feed net's driver,
so the feed net stays where its register leaves are.

.. list-table::
   :header-rows: 1

   * - stage
     - first attempt
     - second attempt
   * - tree, estimated (WC)
     - setup +22.4 ps, hold +1.9 ps
     - setup +22.4 ps, hold +4.0 ps
   * - global route, after repair
     - setup -57.3 ps, hold -141.4 ps
     - setup -53.8 ps (TNS -0.50 ns), hold met, 381 hold buffers
   * - global-route overflow
     - 0
     - 0

The worst setup path at global route now starts at an SRAM: the tap and
the leaf clock it about 110 ps after the registers around it, which the
read path to ``response_best_valid`` pays for. The repair stage on the
routed database is the place to recover it.

Detailed routing
----------------

The router started at 13:09 on 8 threads, beside the top's tree, its
global route and a CI trial, and ended at 15:35 with no violation after
six iterations (2 h 25 min, 658% CPU):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14011.
   [INFO DRT-0199]   Number of violations = 2912.
   [INFO DRT-0199]   Number of violations = 2267.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   5_2_route                       8722          16601 f8986639f0495abe0507

The last nine violations took the two stubborn-tile iterations, which
ran on about one thread each (CPU time equal to elapsed) and took half an
hour together. The first build's route took seven iterations and
1 h 54 min.

Final stage and a first timing sign-off
---------------------------------------

``do-finish do-gds`` then filled the tile, wrote its final report
(WNS -48.23 ps, TNS -0.41 ns at WC on its own extraction) and its GDS.
``signoff run signoff/lpm_tile.toml --only slack,clocks,electrical -D
tile_final=build/lpm_tile/results/asap7/lpm_tile/base`` (signoff_tile_3)
judged the routed database before its repair stage:

.. code-block:: text

   fail setup/func/SS: -0.048227 ns (at least 0), banks[0].u_bank.u_way0.u_macro/rd_out[20] to banks[0].u_bank.response_best_index[11]$_DFF_P_/D; 12 of 9120 endpoints miss, by 0.4133 ns in all
   fail hold/func/FF: -0.014494 ns (at least 0), u_config.words[3].data[14]$_SDFF_PP0_/QN to banks[2].u_bank.u_way0.u_macro/wd_in[110]; 12 of 9120 endpoints miss
   fail slew/func/SS: 31 pins over; worst _35309_/B 0.3923 ns (at most 0.32)
   fail pending/capacitance/*: nothing fails under the pending row
   fail pending/port_skew/*: nothing fails under the pending row
   fail slew/func/TT: 177.41 ps (at most 60), u_config.words[3].data[5]$_SDFF_PP0_/CLK; 13 of 3990 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - first build (signoff_tile_1)
     - second build, before repair (signoff_tile_3)
   * - setup at SS
     - -153.8 ps, 634 endpoints
     - -48.2 ps, 12 endpoints
   * - hold at FF
     - -4.4 ps, 5 endpoints
     - -14.5 ps, 12 endpoints
   * - data slew over 320 ps at SS
     - 239 pins, worst 685 ps
     - 31 pins, worst 392 ps
   * - capacitance
     - 1 pin over
     - none
   * - clock port skew
     - 66.5 ps against 50
     - met
   * - clock slew at TT
     - 106.7 ps, 12 pins
     - 177.4 ps, 13 pins

The margins and the new tree did what they were for: setup misses on a
fiftieth of the endpoints and by a third as much, the capacitance and
port-skew rows are gone from signoff/pending, and the rest is left to
the repair stage. The worse clock slew is on one configuration word's
gated clock, which the repair stage's clock-driver upsizing is meant for.
Placement, routing, DRC, LVS, power and IR drop were not run on this
build.

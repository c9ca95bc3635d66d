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
global route and a CI trial:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14011.
   [INFO DRT-0199]   Number of violations = 2912.
   [INFO DRT-0199]   Number of violations = 2267.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0267] cpu time = 00:14:08, elapsed time = 00:08:42, ...
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0267] cpu time = 00:04:31, elapsed time = 00:04:16, ...
   [INFO DRT-0195] Start 6th stubborn tiles iteration.

By the fifth iteration the last nine violations were being worked on one
thread (CPU time equal to elapsed), and the sixth had run for more than
20 minutes when the session ended, so the route wrote no database. The
first build's route took seven iterations and 1 h 54 min. A bound on the
iterations (``DETAILED_ROUTE_END_ITERATION``) with the repair stage after
it is the next step, if the stubborn tiles come back.

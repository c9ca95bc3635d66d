Top clock tree to the plan
==========================

The top's tree must reach the four tile clock pins early by the tile's
insertion delay, so that the tile's registers and the top's see the clock
together. The stock tree did not: it put the tile pins anywhere from 0.89 to
2.30 ns and its repair stopped at -1.73 ns (``top_cts_1`` in runs.csv).

What the stage does
-------------------

``flow/lpm_top/cts_plan.tcl`` (before the tree) sets the clock wire
estimate to M5 and takes the four tile and four next-hop SRAM clock pins
off ``clk``, so the builder makes a register tree alone.
``flow/lpm_top/cts_timing.tcl`` (after it) hangs each SRAM on a leaf of its
own beside the nearest register leaf, drives the tile pins from two trunks
of buffers from the clock port, delays the register tree's root by a chain
so that the registers' mean arrival is the tile pins' arrival plus the
tile's insertion delay, balances the ``reg_clk`` leaves, writes
``4_top_clock_plan.rpt``, and then repairs timing. The tile's insertion
delay, 464.4 ps at WC, comes from ``flow/lpm_tile/clock_insertion.tcl`` on
the tile's tree.

Run
---

The top placed at 932ac6f (``top_place_4``), with the tile's views written
from its globally routed database with the clock propagated
(``build/lpm_top/tile_view_grt``), through ORFS ``do-cts`` on 6 threads.
The plan's report, before timing repair:

.. code-block:: text

   tile insertion delay 464.4 ps at WC
   root delay chain 16 x BUFx4_ASAP7_75t_L, register mean before it 330.2 ps at WC
   register mean  clk      WC    741.2 ps
   register mean  clk      BC    439.8 ps
   u_tile_3/clk   WC     266.9    474.4
   u_tile_0/clk   WC     283.9    457.3
   u_tile_0/clk   BC     172.0    267.7
   u_nexthop.g_macro\[0\].u_ram.u_macro/clk   WC     781.0    -39.7
   tile_lanes          clk      WC        549       7.0    38.4
   tile_responses      clk      WC        505       6.5    34.2
   register_requests   reg_clk  WC         44     -13.9    95.4

Reading
-------

At WC every tile pin is early by 457 to 474 ps against the 464.4 ps
target. At BC the gap is 268 to 280 ps against the tile's own 306 ps there,
because the root chain's delay shrinks more from WC to BC than the tile's
tree does, so at BC the tile's registers run 26 to 38 ps behind the top's.
The next-hop SRAMs are clocked about 40 ps after the register mean, and a
few register-port request registers 95 ps after theirs. The register mean
of 741 ps at WC is far above the specification's estimate of about 430 ps,
because the tile's own tree carries 464 ps, of which about 200 ps is a
delay chain that the tile's tree builder put at its root.

The setup repair that follows in the same stage ended after about 80
minutes with four endpoints still missing, all scan ports of the tiles:

.. code-block:: text

       final |      23 |     493 |      135 |      0 |    30 |    +0.0% |  -76.892 |     -135.1 |     -189.4 |      4 | u_tile_0/scan_in[0]
   [INFO RSZ-0046] Found 3215 endpoints with hold violations.

The tile and top clock paths part at the clock port, so the 5% derate on
about 1.5 ns of clock path that they do not share costs some 75 ps on
every path between a top register and a tile register; the scan inputs of
the tiles, which have the least slack of those, carry it. Hold repair then
met hold at both corners with 5,452 buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5452 hold buffers.
   worst slack max -76.89
   worst slack min 14.62
   4_1_cts                         7200           2597 e162677544ae1d8e9ba4

The stage took two hours on 6 threads beside other runs, and left 59,340
cells. The 5,452 hold buffers follow from the same unshared clock path:
at the fast corner the tiles' registers run 26 to 38 ps behind the top's,
and each top-to-tile path needs that much delay. A tile tree without its
root delay chain shortens the unshared path, and with it both the setup
loss and the hold buffers.

Next: a tile tree without the root delay chain, which shortens both trees
by about 200 ps, and a balance at BC as well as WC.

Second build, on the tile's new tree
------------------------------------

The tile's tree is now 302.4 ps deep at WC (``runs/tile_build_3.rst``).
The top was placed again on the ideal-clock view of the placed tile
(``top_place_5``, ``runs/top_tile_views.rst``) and its tree built on the
view of the tile's first tree of that build (``tile_cts_5``; the tile's
tree was built again afterwards with the SRAM taps, which changes no tile
port's arc by design but was not re-read by this stage), through
``make top-cts`` on 6 threads beside the tile's detailed route:

.. code-block:: text

   tile insertion delay 302.4 ps at WC
   root delay chain 10 x BUFx4_ASAP7_75t_L, register mean before it 330.7 ps at WC
   register mean  clk      WC    588.4 ps
   u_tile_3/clk   WC     274.4    314.0
   u_tile_0/clk   WC     291.6    296.8
   tile_lanes          clk      WC        549       7.6    36.9
   tile_responses      clk      WC        505       5.8    35.0
   register_requests   reg_clk  WC         44     -23.2   122.3
       final |      16 |     544 |      138 |      0 |    34 |    +0.0% |  -27.346 |      -29.0 |      -29.0 |      2 | u_tile_0/scan_in[1]
   [INFO RSZ-0032] Inserted 5447 hold buffers.
   worst slack max -27.35
   worst slack min 14.05

.. list-table::
   :header-rows: 1

   * - figure
     - first build (top_cts_4b)
     - second build (top_cts_5)
   * - register mean at WC
     - 741.2 ps
     - 588.4 ps
   * - setup after the stage's repair
     - -76.9 ps, 4 endpoints
     - -27.3 ps, 2 endpoints (both tile scan inputs)
   * - hold
     - +14.6 ps, 5,452 buffers
     - +14.1 ps, 5,447 buffers
   * - stage time
     - 2 h 0 min
     - 1 h 32 min

The tree is 153 ps shallower and the setup loss on the unshared clock path
fell by 50 ps. The hold buffer count did not fall, so the fast-corner gap
between the levels is not what drives it; the register-port request
registers, up to 122 ps after their mean, are the next thing to balance.

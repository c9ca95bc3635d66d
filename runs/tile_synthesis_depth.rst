Tile synthesis at three queue depths
====================================

We synthesized ``lpm_tile`` at ``QUEUE_DEPTH`` 2, 4 and 8 with the tile flow
(``make tile-synth QUEUE_DEPTH=n TILE_VARIANT=qn``, variant ``base`` for 8)
to choose the depth. Synthesis targets 1.0 GHz at the slow corner, maps to
LVT cells only, keeps the instantiated clock gates and maps flops to
DFFHQNx1 so that each has a scan twin. The counts below come from each
run's ``synth_stat.txt`` and include the eight macros and the buffers that
ABC adds.

=====  ======  ==========  ======  ===========  =======================
depth  cells   flip-flops  buffers  clock gates  standard cell area um2
=====  ======  ==========  ======  ===========  =======================
2      10,893  1,806       1,200   12           1,575
4      14,823  2,534       1,946   20           2,141
8      22,390  3,990       2,890   36           3,303
=====  ======  ==========  ======  ===========  =======================

The queues dominate. Each step from 2 to 4 to 8 adds 91-bit entries to
each of the four banks, and the flop count grows by 728 and 1,456.

Depth 8 comes nearest the specification's estimate of 22,000 cells a tile,
and its 3,303 um2 of standard cells is within 1% of the planned 3,300 um2.
Every depth from 2 to 8 is acceptable and a deeper queue absorbs more bank
conflicts, so the tile is built at depth 8, the RTL's default.

The table is from runs on the tile RTL as committed in 428b6ae. Earlier
runs on the RTL of a few hours before gave up to 1.4% more cells (22,697 at
depth 8).

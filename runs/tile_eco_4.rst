Tile's repair stage on the fourth build
=======================================

The fourth tile build repeated the third from an empty build folder
(tile_build_4), and its repair stage (``make tile-abstract``, 8 threads)
then ran on the base variant's routed database with the edits of
``flow/lpm_tile/eco_edits.tcl``.

Before repair, on the base variant's extraction, setup read +17.36 ps and
hold -0.90 ps, the same as sign-off on the third build (signoff_tile_6).
The first pass moved three registers from trunk nets to leaf nets, resized
11 clock drivers whose nets reached 68 to 153 ps of slew at WC, and left 134
new or resized cells. The wires of 125 nets were taken off.

First attempt: the router stalls
--------------------------------

Detailed routing swept the whole tile in each iteration, about 25 minutes
for the first and 20 for the second on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3464.
   [INFO DRT-0199]   Number of violations = 442.
   [INFO DRT-0199]   Number of violations = 376.
   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 323.
   Viol/Layer          M1     M2
   Metal Spacing      120    190
   Short                0     10
   eolKeepOut           0      3

M1 carries no signal routing in the tile (``MIN_ROUTING_LAYER`` is M2), so
we took the M1 spacing to lie between cell shapes and the pin access of
existing wires. We stopped the run in its seventh iteration. Reading the
script gave two candidate causes:

* The repair session never set the flow's one-site cell padding, which
  holds only in the session that sets it, so the new and resized cells were
  legalized without it.
* A net that keeps its wire loses its guide, so the router cannot move the
  wires and pin access that were made for the cells that stood beside a
  changed cell before.

Second attempt: padding alone
-----------------------------

With the padding set before legalization, the first iteration read 3,379
violations, 119 of them M1 spacing and 255 M2 spacing, as many on M1 as in
the stalled run. We stopped it in its second iteration.

Third attempt: the neighbours' nets as well
-------------------------------------------

The nets of every cell within 0.3 um of a changed cell are now taken off and
routed again with the changed cells' own nets
(``flow/common/eco_repair.tcl``), 1,618 more nets, 1,743 in all
(tile_eco_6). The first three iterations read 11,608, 927 and 635
violations, and the M1 spacing stayed at 105, 103 and 103. After the third:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      103    168     19      0      5      0      1      0      0
   eolKeepOut           0     81     22      0      7      0      3      0      0

So the M1 violations are not made by the neighbours' wires either. We
stopped the run in its fourth iteration for lack of time. Where the
M1 violations lie, and between which shapes, was not read: the router
writes its report only when it ends. The next step is a pass that stops
after its first iteration and writes that report, then the shapes next to
the 134 new and resized cells.

Route time
----------

Each iteration of the repair's route still sweeps the whole tile. A pass
therefore costs close to an hour, so the second pass of the stage now runs
only when the first pass's own extraction shows a setup or hold miss or a
slew or capacitance violator (``flow/lpm_tile/eco_left.awk``).

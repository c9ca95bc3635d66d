Nausori-LPM outline
===================

The RTL is frozen at commit 932ac6f. Its last changes were those that the
second review's cases called for (design review R14 and R16). A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

The outline is fixed at RTL freeze from the synthesized area and the
specification's floorplan rules: a die of 2.5 to 1 with the long side
east-west, a notch in the northeast corner a third of the die's width by
half its height, rectangular tiles at 54% starting utilization, and
channels of at most 12 um between tiles. The flow computes every figure
below from the netlist it is given (``flow/lpm_tile/floorplan_size.tcl``,
``flow/lpm_top/geometry.tcl``), so a later change of area moves the
outline by the same rules. The figures are those of the tile floorplan and
top floorplan printed by the flow at commit 932ac6f (``make tile-route``
and ``make top-place``, records in ``runs/``).

Tile
----

=========================================  ==========================
figure                                     value
=========================================  ==========================
standard cells at synthesis, flops counted  3,594.7 um2
as the scan flops they become
eight bank macros (16.72 x 84.00 um)        11,235.8 um2
core at 54% starting utilization            217.35 x 126.36 um,
                                           27,464.3 um2
die, with 1.08 um (four rows) each side     219.51 x 128.52 um
=========================================  ==========================

The core keeps the plan's 215 to 125 shape unless the row of eight macros
and four bank channels of at least 18 um is wider. Here the shape gives
217.35 um and the macro row needs 209.76 um, so the shape stands, and the
leftover width widens the bank channels to 19.87 um. The macros stand
against the core's north edge, each pair of ways facing its bank channel,
and the logic strip below them is 40.4 um high.

Top
---

The die is a grid of three by two equal cells. Its height is twice the
height of the east tile's half (one row, the tile, and the 10 um strip
between that tile and the notch), unless the west column's width (a 4 um
margin, two tile widths across the north channel, and a 1 um margin) asks
for more at 2.5 to 1. Height is rounded up to two rows and width to a site.

============================  ======================================
figure                        value
============================  ======================================
height from the east half     2 x (0.27 + 128.52 + 10.0) = 277.58 um
height from the west column   0.6 x (4 + 2 x 219.51 + 12 + 1) = 273.61 um
die height                    278.10 um (1,030 rows of 0.27 um)
die width                     2.5 x 278.10 = 695.25 um
ratio                         2.500 to 1
bounding box                  193,349 um2
notch (northeast)             x 463.50 to 695.25, y 139.05 to 278.10:
                              231.75 x 139.05 um, a third of the width
                              by half the height
die area less the notch       161,124 um2
============================  ======================================

============  =======  ===========  ====================================
tile          place    orientation  lower-left corner (um)
============  =======  ===========  ====================================
``u_tile_0``  NW       R0           (4.032, 148.608)
``u_tile_1``  SW       MX           (4.032, 8.112)
``u_tile_2``  N        MY           (235.506, 148.608)
``u_tile_3``  E        R180         (474.786, 0.288)
============  =======  ===========  ====================================

The geometry asks for corners at (4.0, 148.58), (4.0, 8.06), (235.51,
148.58) and (474.74, 0.27); ``place_macro`` puts each on the routing
tracks, which gives the corners above. The west channel between the
northwest and southwest tiles is then 11.976 um high, and the north channel
between the northwest and north tiles 11.964 um wide. The north tile ends
8.48 um short of the notch, and the east tile's top edge is 10.24 um below
it. The south margin under the southwest tile, 8.1 um, carries the register
port east from its pins. The
top's own logic and its four next-hop macros sit between the southwest and
east tiles, below the north tile.

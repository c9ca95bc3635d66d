Tile views for the top's placement
==================================

The tile's tree no longer carries the builder's macro-tree delay chain
(SRAM clock pins taken off before the tree, clock wires estimated on M5), so
the tile view that the top reads after its own tree changed, and the top's
stages were run again on it at 932ac6f with the flow files of this commit.

What was seen
-------------

With the view of the tile after its tree (``build/lpm_top/tile_view``,
propagated clock, insertion 302.4 ps at WC) read by the top's placement,
which has ideal clocks, the path into a tile's scan input read as follows
(``3_4_place_resized.odb``, placement parasitics, WC):

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_tile_0 (rising edge-triggered flip-flop clocked by clk)
                 400.0  400.0 ^ input external delay
        1182.2  385.5  861.7 ^ u_tile_0/scan_in[1] (lpm_tile)
                         970.0 ^ u_tile_0/clk (lpm_tile)
                 -222.8  747.2   macro clock tree delay
                  150.2  897.4   library setup time
                          35.7   slack (MET)

OpenSTA takes the view's minimum clock tree delay off an input check when
clocks are ideal, so the tile's registers count as clocked with the top's.
A first attempt that also gave the tile clock pins the lead of the tile's
insertion delay as ideal latency counted it twice, and the same path read
-266.7 ps. The view's clock-to-output arcs carry the tree (453 ps on
``resp_valid[0]`` against 170 ps in a view without it), and placement's
setup repair stopped on tile paths at -167 ps to -234 ps. Both runs were
stopped.

Fix
---

Placement reads a view of the placed tile written without a tree
(``build/lpm_top/tile_view_ideal``), as the earlier top placements did,
and the stages from the tree on read the view of the tile after its tree,
with the tile's insertion delay (``clock_insertion.txt``) beside it. The
routed tile's own views replace the latter once the tile is final.

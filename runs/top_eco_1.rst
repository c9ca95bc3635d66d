Top's repair stage, first attempt
=================================

The top's repair stage reads the routed base variant and its extraction,
and runs the script that the tile's stage uses
(``flow/common/eco_repair.tcl``), with setup repair bounded to the worst 5%
of failing endpoints as at global route. It ran directly on the flow
(the recipe of ``make top-eco`` without its stage chain, whose stamps
predate the routed tile's views), on 6 threads, beside the top's whole
sign-off and the tile's repair stage (top_eco_1).

The tile's obstruction band
---------------------------

Before repair, ``flow/lpm_top/eco_tile_band.tcl`` compares the tile cell in
the database with the routed tile's LEF. Both have one rectangle a layer on
M1 to M6 from the tile's south edge, and only their north edges differ,
127.463 against 128.039 um. The script puts a routing obstruction over that
band in each tile and lists the top nets with wire in it, so that they are
routed again:

.. code-block:: text

   eco band: 6 layers, band {1080 127463 219510 128039} ... in the tile
   eco band: u_tile_1 MX M2 5112 8593 223542 9169
   eco band: 8 nets with wire in the band: {reg_rdata[0]} {reg_rdata[11]} {reg_rdata[25]} {reg_rdata[31]} net1015 net1304 net1306 net1308

A copy of the routed tile's LEF with a second rectangle on M2 stopped the
script with ``eco band: more than one obstruction on M2``.

The routed tile's cell
----------------------

Sign-off compares the tile cell of the database with the LEF that the top
is signed off with, and fails on the obstructions (signoff_top_3). On a
trial copy of the routed top, the tiles took the cell of the routed tile's
LEF, read as a library of its own (``read_lef -library`` names the library
after the file, and ``lpm_tile`` was taken). ``signoff --only macros`` on
that copy still failed while the earlier cell stayed in the database, and
passed 11 of 11 once the earlier cell and its library were removed
(macros_trial_1). ``flow/lpm_top/eco_tile_master.tcl`` does this after the
repair pass, and removes the band's obstructions, which the new cell's own
then cover. Run on a copy of the base variant's routed database with the
band's obstructions added, it gave:

.. code-block:: text

   eco master: 4 tile instances on the cell of build/lpm_top/tile_view/lpm_tile.lef
   eco master: 24 band obstructions removed, 10 left

The 10 left are the outline notch's. It has not run after a repair pass
yet.

Repair
------

From ``6_eco.log``:

.. code-block:: text

   eco: before repair
   worst slack max -85.89
   worst slack min -10.38
   eco: tile_clock_trunk1_2 BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, clock slew 131.7 ps at WC
   [INFO RSZ-0034] Found 377 slew violations.
   [INFO RSZ-0038] Inserted 116 buffers in 228 nets.
   [INFO RSZ-0094] Found 627 endpoints with setup violations.
       final |  0 |  1289 |  1 |  2 |  47 |  +0.0% |  -26.998 |  -24.4 |  -52.7 |  72 | scan_out[8]
   [INFO RSZ-0051] Resized 1289 instances: 118 up, 0 up match, 0 down, 1171 VT
   [INFO RSZ-0046] Found 351 endpoints with hold violations.
       final |  0 |  437 |  0 |  +0.0% |  15.002 |  0.000 | ...
   [INFO RSZ-0032] Inserted 437 hold buffers.
   eco: 1945 new or resized cells
   eco: wires of 29025 nets taken off for routing again

On the parasitics read at the start, setup went from -85.9 to -27.0 ps,
most of it by moving 1,171 cells to SLVT. The 1,945 changed cells and their
neighbours within a micron took 29,025 nets, about half the top's, into the
detailed route.

Detailed route
--------------

Beside the tile's repair stage (18 GB) and the top's sign-off (9 GB), the
route grew to 25 GB, and a watch on free memory paused it three times, for
about 1 h 55 min in all. In 2 h 21 min of elapsed time, about 26 min of it
running, it reached 40% of its first iteration with 13,216 violations, and it was stopped so that the runs below could end
before landing. Neither the repair nor the route was wrong; the stage needs
the machine to itself, or a smaller set of nets to route again.

What follows
------------

The neighbour rule, which routes again every net of every cell within a
micron of a changed one, came from the tile's first repair run, where new
cells took pin access points from routed neighbours (DRT-1231 in
``runs/tile_eco_1.rst``). At the top it took 29,025 nets for 1,945
changed cells. The next attempt should route again the changed cells' own
nets first and widen only where the router reports a pin without access.

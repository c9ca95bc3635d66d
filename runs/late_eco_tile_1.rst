Late kit's ECO on the signed-off tile
=====================================

The kit's late release bans the half-drive XOR, XNOR and majority cells in
every Vt and every SLVT flip-flop, and raises M2 to M5 wire capacitance by
12% (the specification's late-kit section). `make late-eco-tile` took the
signed-off tile (tile_eco_9, SIGNOFF PASS in signoff_tile_10) as its frozen
database and ran on 8 threads for 42 min 6 s (late_eco_tile_1).

Late kit
--------

`make late-kit` wrote the run-time copy in build/late_kit: 38 banned cells
marked dont_use in 24 Liberty files, the SLVT latches left in use, and the
M2 to M5 capacitance raised by 1.12 on 244, 304, 340 and 352 rows of the
extraction rules and in the flow's layer RC (late_kit_2).

Repair
------

The frozen tile holds no banned instance: its flops are LVT and synthesis
never maps the half-drive cells, which the frozen flow's dont-use list
already bars. The ECO's work is therefore the raised capacitance alone.
On the late kit's extraction before repair the tile read setup -2.96 ps at
SS and hold +0.44 ps at FF. The repair stage, with the tile's settings of
runs/tile_eco_8.rst (sign-off's func constraints, 3 ps and 3% margins),
sized up 2 clock drivers and added or resized 21 cells in all. Legalization
held every unchanged cell in place. Every net was then routed again on the
incremental global route's guides, from 9,917 violations after the first
iteration to 0. The issue's wording asks for an incremental route. The
global route is incremental. The detailed route is whole, because routing
only the touched nets stalled at 299 violations (tile_eco_8).

After the repair, on the late kit's extraction: setup +9.24 ps, hold
+2.81 ps, no slew or capacitance violator, so the second pass did not run.

ECO targets
-----------

`make late-eco-checks late-eco-cases` (late_eco_checks_1):

* banned instances: 0 of 98,320 (fillers and taps counted);
* placement: 27,205 of 27,207 standard cells in their frozen place
  (99.99%), the 8 macros and 588 ports unmoved;
* SLVT share: 224 of 27,224 standard cells (0.82%);
* each check fails on its bad input: three seeded banned instances, a
  moved macro, port and 12.5% of the cells, and a 30% SLVT share.

Sign-off (signoff_tile_eco_1)
-----------------------------

`signoff run signoff/lpm_tile_eco.toml -j 6 --record` (14 min 42 s) gave
SIGNOFF FAIL with one failed check, clocks: 8 of 3,990 register clock pins
on one queue-slot leaf (banks[2], slot 4) see 62.5 ps of slew at TT against
60 ps. Every other check passes, among them frozen (ports, pins, outline
and logic kept), slack (setup +9.24 ps, hold +3.42 ps), electrical, DRC,
LVS, equivalence with the frozen netlist, IR drop (0.63%) and power
(50.04 mW).

The first pass had sized up the two clock drivers over its 66 ps bound at
WC before its route. The route of every net then moved that leaf's wires,
and nothing after the route measured clock slew: the pass's own report
after extraction gave only setup, hold and data slew, so the stage saw no
miss and skipped its second pass. The pass now also reports how many
clock nets are over the bound after its extraction,
flow/lpm_tile/eco_left.awk counts them as a miss, and the second pass then
sizes clock drivers (its bad-input case in tests/cases/eco_left has two
such nets).

Second pass by hand (late_eco_tile_2)
-------------------------------------

A second pass ran by hand on the first pass's database and extraction with
clock resizing on. Its resize round, at the stage's 66 ps bound at WC,
found one net over it, an SRAM clock tap at 73.8 ps, and not the queue-slot
leaf that sign-off had read at 62.5 ps at TT: on the route's own extraction,
before the metal fill and at the flow's corners, that leaf stood under
66 ps at WC. The pass was stopped in its detailed route, since it could not
mend the miss.

The late ECO's bound is now 60 ps at WC (LATE_CLOCK_SLEW_PS in eco/eco.mk,
passed as ECO_CLOCK_SLEW_PS), for the resize of both passes and for the
count after the route, and the late stage's reading of its log counts clock
nets over it as a miss (eco_left.awk with clock=1). At 60 ps at WC no
register pin can be over 60 ps at TT on the route's own extraction, and the
corner factor of about 1.16 is left as the margin for the fill. The frozen
tile's repair stage keeps its 66 ps bound and its reading of the log, so
that `make tile-eco` still rebuilds the signed-off tile.

Rerun (late_eco_tile_3)
-----------------------

`make late-eco-tile NUM_CORES=8 LATE_ECO_FROZEN=build/lpm_tile/results/asap7/lpm_tile/eco`
ran the whole stage again with the new bound. LATE_ECO_FROZEN on the
command line takes the frozen database as it is and builds neither the
frozen tile nor the late kit: the frozen tile's earlier stages in the build
folder had been overwritten by a partial rebuild with another thread count
(late_eco_tile_abstract_1), so make's own chain would have rebuilt the
frozen tile first.

The rerun took 1 h 50 min on 5 threads beside the top's detailed route
(late_eco_tile_3). Its first pass sized up 8 clock drivers over 60 ps at WC
and changed 48 cells in all. After the route of every net it left hold at
-0.23 ps and 3 clock nets over 60 ps, so the second pass ran. The second
pass sized up one more clock driver and changed 5 cells, and after its
route read setup +20.22 ps, hold +3.62 ps and still 3 clock nets over 60 ps
at WC. Their drivers are already at the largest size or are not of a kind
the resize knows.

Its sign-off (signoff_tile_eco_2) failed again only on clock slew: 63.3 ps
at TT on 9 pins of the same leaf, banks[2] queue slot 4. That leaf's driver
was never resized. The flow reads the leaf under 60 ps at WC on the route's
own extraction, and sign-off reads 63.3 ps at TT on the final layout with
its metal fill. The stage cannot see this miss, and it stands in
signoff/pending (lpm_tile_eco:clocks:slew/*). Next: read clock slew on the
filled layout's extraction, or split the leaf as the tree stage splits
wire-bound nets.

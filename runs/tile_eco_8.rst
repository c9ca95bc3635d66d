Tile repair stage on the eighth build: sign-off's constraints and a whole detailed route
=======================================================================================

The eighth build's routed tile (tile_build_8, base variant) failed sign-off
on hold by 0.38 and 0.33 ps at FF on two queue-slot to read-context paths,
and on data slew at two pins, 325.9 and 321.5 ps at SS against 320 ps
(signoff_tile_8). Its repair stage (tile-eco) had never finished: its
detailed route of the touched nets stalled on every build since the fourth
(runs/tile_eco_4.rst).

What the repair read
--------------------

rc_compare_1 read the routed base in the flow three ways: with the flow's
own extraction (6_final.spef), with sign-off's parasitics of signoff_tile_8
(parasitics/SS.spef and FF.spef), and with a new extraction. All three gave
the same setup (+25.35 ps), hold and slew figures, so the two tools agree on
parasitics, and the via resistances are already in the database.

The difference lay in the constraints. The flow's branch of
constraints/lpm_tile_func.sdc leaves scan_en free with a minimum input delay
of 0, and read hold -4.92 ps at BC on scan flops' SE pins
(config_write_data[16] and others), which sign-off's shift mode meets. With
the branch that sign-off's func mode reads (scan_en held low, SIGNOFF_MODE
set), the flow read hold -2.13 ps at config_write_data[19]/D, -0.62 ps at
lane_word[60]/D and the two read-context misses at -0.38 and -0.33 ps, and
about 30 endpoints under 3 ps (hold_count_1). Sign-off reads the port paths
about 1.7 ps better than the flow, and so saw only the two read-context
misses.

The repair's margins were those of placement: slew 30%, capacitance 10%,
hold 10 ps. They would edit every net over 224 ps of slew and every
endpoint under 10 ps of hold, which is how earlier passes came to 134 and
442 changed cells.

Changes (flow/lpm_tile/eco_repair.tcl)
--------------------------------------

* The repair reads the constraints with SIGNOFF_MODE set, as sign-off's
  func mode does.
* Its margins are 3% of slew, no capacitance margin and 3 ps of hold, so
  that it touches the misses and what lies within reach of a limit.

Route of the touched nets (tile_eco_8)
--------------------------------------

The pass resized two clock drivers (72.3 and 68.7 ps at WC against the
stage's 66 ps), added or resized 34 cells in all, and took the wires off
503 nets: their own and those of their neighbours within 0.3 um. The
detailed route read 3,448 violations after the first iteration, then 470,
383, 306 and 299 in four iterations running: 116 M1 spacing, 177 M2
spacing and a few others. It was stopped in the eighth iteration.

That is the count that the fourth to seventh builds' passes stalled at from
134, 442 and now 34 changed cells. The stall does not follow the size of
the edit. A net that keeps its wire has no guide, so the router cannot move
it where a new route needs the room, and the M1 spacing (M1 carries no
signal wire in the tile) stays at pins whose neighbours' access cannot
change.

Whole detailed route (tile_eco_9)
---------------------------------

The stage now takes the wire off every signal and clock net and keeps the
incremental global route's guides on all of them (ECO_ROUTE_ALL in
flow/common/eco_repair.tcl), as the base flow's detailed route does. The
same 34 edits then routed to 0 violations: 9,999 after the first
iteration, 1,443, 923, 15, 5, 5 and 0, in 29 min 12 s on 8 threads. The
whole stage, with fill, final report and GDS, took 32 min 48 s.

The flow's extraction after the repair, with sign-off's branch of the
constraints: setup +21.38 ps, hold +0.65 ps, no slew or capacitance
violator. The second pass did not run (tile-eco: first pass leaves no
miss).

Sign-off (signoff_tile_9, signoff_tile_10)
------------------------------------------

signoff_tile_9 (`signoff run signoff/lpm_tile.toml -j 7 --record` on the eco
variant, 11 min 12 s) failed only on the two pending rows that nothing
failed under any more: hold is met at +0.83 ps at FF and no pin is over its
slew limit. Setup is +21.38 ps at SS, 4 ps less than before the repair,
power 49.98 mW. With both rows removed from signoff/pending,
signoff_tile_10 (10 min 55 s) gave SIGNOFF PASS for lpm_tile: 28 checks
pass; frozen, antenna, rebuilt, levels and faults do not apply to this
configuration, and record wrote its figures to runs/signoff.csv.

The hold margin is thin: +0.83 ps at FF, on the repair's 3 ps margin less
what the reroute and sign-off's port reading moved. The next rebuild of the
tile should keep the repair's hold margin, and the late kit's ECO starts
from this database.

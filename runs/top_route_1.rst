Top global route
================

``do-route`` on the top's tree (``top_cts_5``), 6 threads, beside the
tile's detailed route and a CI trial.

First run: overflow that did not clear
--------------------------------------

With the tile's adjustments (M2 0.45, M3 0.30, M4 to M7 0.25) the first
pass left 250 congested cells, and the rounds that followed stopped
clearing them after the tenth. The router's congestion reports
(``congestion-N.rpt``), binned by 25 um:

.. list-table::
   :header-rows: 1

   * - round
     - cells over
     - overflow
     - worst bins (x, y in um: cells)
   * - 5
     - 250
     - 317
     - (300, 100): 43, (300, 75): 42, (275, 100): 40, (275, 75): 39
   * - 10
     - 50
     - 70
     - (475, 125): 17, (275, 75): 11, (275, 100): 7
   * - 15
     - 27
     - 33
     - (475, 125): 17, (275, 75): 8
   * - 20
     - 30
     - 36
     - (475, 125): 14, (275, 75): 7, (275, 50): 6

Nearly all of it is horizontal. The bin at (475, 125) is the strip between
the east tile (R180, its pins on its north edge) and the notch, which
carries that tile's lanes and responses west, and (275, 75) is the middle
of the top's own logic. The run was stopped after round 20.

Fix
---

Above M3 the top has little pin access, so ``flow/lpm_top/global_route.tcl``
now reserves 0.15 of M4 to M7 instead of 0.25, which gives the horizontal
M4 and M6 tracks of the strip about an eighth more room. Overflow that
the rounds leave no longer stops the flow (``-allow_congestion``), so that
detailed routing can try it and the congestion map can show it.

Congestion map (design review R5)
---------------------------------

``make top-congestion CONGESTION_ROUNDS=5`` routes the tree's database
globally with the adjustments above and five rounds of rip-up, without
the stage's repair, and draws OpenROAD's routing-congestion heat map
(``doc/img/lpm_top_congestion.png``; macros and the notch grey; blue to
green under 50%, yellow at 80%, red at 100%). That route ended with 32
overflow in 25 cells, all within the top's own logic near x = 304 um:

.. code-block:: text

   Total          6876474       1499038           21.80%             4 /  1 / 32
   congestion_map: 131058 grid cells outside 9 macros and blockages
   congestion_map: mean 57.8%, median 52.8%, worst 105.7% at (304.6, 131.9) um
   congestion_map: west_channel: 8085 cells, mean 48.7%, 90th percentile 85.7%, worst 100.0%, 384 at 100% or more
   congestion_map: north_channel: 4725 cells, mean 42.2%, 90th percentile 64.9%, worst 89.2%, 0 at 100% or more
   congestion_map: east_strip: 6930 cells, mean 49.2%, 90th percentile 86.1%, worst 100.0%, 392 at 100% or more
   congestion_map: top_logic: 97709 cells, mean 62.1%, 90th percentile 88.9%, worst 105.7%, 746 at 100% or more

Reading. The channels that R5 was about carry their nets at about half
their tracks on average (west 48.7%, north 42.2%, east strip 49.2%),
close to the track counts of ``make top-channels`` (54.7%, 54.8% and
57.2%). They fill up only where they open into the top's logic: the
mouth of the west channel and the west end of the east strip, where the
lanes turn, reach 100% in a few hundred cells but overflow in none. The
congestion that is left lies in the top's own logic, a band from the
pins of the north-middle tile down through the placed search logic. Every
cell of overflow is horizontal and sits in one of two columns, x = 293.6
and 304.4 um, between y = 71 and 145 um; what in the layout makes those
two columns has not been read yet. The tiles' mirrored placement and the
channel widths hold. What the full stage, with its repair and 30 rounds,
leaves there is the next figure to read.

Second run
----------

``do-route`` again with the new adjustments, 6 threads, from 15:03. The
rounds cleared the overflow by the eleventh (52 overflow at round 5, 1 at
round 10), and the route ended clean:

.. code-block:: text

   M4             1308364        419146           32.04%             0 /  0 /  0
   M6              982309        266158           27.10%             0 /  0 /  0
   Total          6876474       1487428           21.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 991723 um
   [INFO GRT-0303] Global routing runtime = 00:11:40
   [INFO RSZ-0038] Inserted 195 buffers in 257 nets.

The stage's slew repair followed (195 buffers), and its timing repair was
running when this record was written; the stage has not written its
database, so there is no timing figure from it yet.

That run ended with the session, in timing repair, without a database.
Its repair worked on every failing endpoint (the flow's 100%) and had
taken setup from -136.3 ps on 809 endpoints to -47.5 ps in 300 rounds and
about 50 minutes.

Third run (top_grt_3)
---------------------

The route stage now passes ``TNS_END_PERCENT=5`` (``flow/lpm_top/lpm_top.mk``),
so that setup repair works on the worst 5% of the failing endpoints besides
the worst slack. The run started from the same tree (top_cts_5) on 6
threads, beside the tile's repair stage, by the flow's own ``do-5_1_grt``
with the stage's settings, since ``make top-route`` would first have
rebuilt the tile's view from the tile's newer tree and the top's tree with
it. The rounds and the slew repair repeated the second run's figures
(991,723 um, 195 buffers). Then:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 5 -verbose
   [INFO RSZ-0094] Found 809 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 40 out of 809 (5.00%) violating endpoints...
       final |  14 | 1198 |  164 |  2 |  81 | +0.0% |    0.365 |  0.0 |  0.0 |  0 | u_search.group\[3\].u_group.slot\[7\].u_context.best_length\[2\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1198 instances: 241 up, 0 up match, 0 down, 957 VT
   [INFO RSZ-0046] Found 570 endpoints with hold violations.
       final |  0 |  282 |  0 | +0.0% |  15.002 |   0.000 | u_search.u_ingress.slot[3].entry[49]$_DFF_P_/SI
   Took 5812 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 5 -verbose

Setup repair ran 850 rounds on the worst slack, then its last rounds over
the 229 endpoints that still failed, and ended with none failing on the
global-route estimates. 957 of its 1,198 changes were swaps to SLVT. Hold
repair then took 570 failing endpoints, most of them scan inputs, to +15.0
ps with 282 buffers. The stage took 2 h (7,199 s), 1 h 37 min of it in
repair, and wrote 60,464 cells.

Detailed route
--------------

A first start on 6 threads beside the tile's sign-off run reached 60% of
its first iteration in 28 minutes (12,782 violations) and was stopped, to
start again on 12 threads (top_drt_4), which shared the machine with the
tile's run for its first half hour. The
route reads the run-time abstract of the tile after its first tree of this
build, as the top's earlier stages did. The routed tile's abstract, written
later, obstructs M1 to
M6 up to 128.039 um in y instead of 127.463 um, so top wires within that
0.58 um strip under the tile's north edge would overlap the tile in the
merged GDS.

The second start (top_drt_4) ended with no violation after six
iterations, in 2 h 18 min on 12 threads, with a peak of 31 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27202.
   [INFO DRT-0199]   Number of violations = 5758.
   [INFO DRT-0199]   Number of violations = 4811.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 863372 um.
   Total number of vias = 827025.

The iterations took 36, 44, 29, 15, 3 and 2 minutes, after 8 minutes of
pin access. The route stage's antenna check found no violation.

Final stage
-----------

The first ``do-finish`` on the routed top wrote ``6_final.odb``, its DEF,
netlist and SPEF, then stopped in the final report's drop analysis:

.. code-block:: text

   [WARNING PSM-0020] M8 has zero resistance.
   [WARNING PSM-0020] M9 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

The top's grid has straps on M8 and M9, to which the platform gives no
resistance. ``flow/lpm_top/final_report_rc.tcl``, run before the final
report (``PRE_FINAL_REPORT_TCL`` in ``flow/lpm_top/final.mk``), now gives
them one, and the stage ran again. The picture of the routed top,
``doc/img/lpm_top_final.png``, is drawn from the final DEF (``make
top-final-picture``).

Tile fifth build: clock fixes in the tree stage
===============================================

The fourth build's routed tile failed sign-off on clock slew (97.3 ps at TT
on 24 pins, worst a register hung on a trunk net) and on hold (-0.9 ps at
FF in func, -38.1 ps at SS in shift from scan_en to the scan flops' SE
pins, signoff_tile_6). The repair stage that should have fixed both never
finished its detailed route (tile_eco_4 to tile_eco_6), so this build moves
the fixes into the stages before the route, where the router sees them
from the start.

Changes
-------

- The tree stage moves the registers that the builder hung on its trunk
  nets to the nearest leaf net (flow/lpm_tile/clock_rehang.tcl). Three
  moved, the same three as in the repair stage's trial.
- The tree stage sizes up clock drivers whose loads read more than 60 ps at
  WC on placement estimates, in up to three rounds
  (flow/common/clock_resize.tcl). Round 1 sized 10 drivers, round 2 eight,
  round 3 none.
- The flow times scan_en's hold with the shift mode's minimum input delay
  of 0 and cuts only its setup (constraints/lpm_tile_func.sdc). Before,
  the whole path was cut in the flow and no stage repaired it.
- The hold margin of the repairs goes from 6 to 10 ps, after one path lost
  6.9 ps between the route's repair and sign-off.

Estimates against extraction
----------------------------

The 60 ps threshold rests on how well placement estimates, with the clock
wires on M5 as the tree stage reads them, follow the routed extraction.
scripts/clock_slew_correlation.tcl reads the worst load slew of every
clock net both ways on the routed tile (clock_correlation_1):

.. code-block:: text

   correlation: 597 clock nets, extracted minus estimated: mean +0.5 ps,
   highest +14.5 ps, lowest -16.3 ps

The nets that stay above 60 ps after sizing are the four level-2 trunk
nets of the register tree (83 to 147 ps routed) and a delay chain net, and
their loads are clock buffers, not registers. Their drivers are BUFx16f
already, so the slew there comes from the wire, and sign-off holds only
register clock pins to its limit.

Results
-------

Same commit for the whole build (c06fe44), from an empty build folder on
8 threads (tile_build_5):

.. list-table::
   :header-rows: 1

   * - 
     - fourth build
     - fifth build
   * - register mean after the tree, SS estimate
     - 346.8 ps
     - 378.4 ps
   * - routed insertion at WC
     - 347.7 ps
     - 336.8 ps
   * - detailed route, first iteration
     - 10,072 violations
     - 9,812 violations
   * - detailed route time
     - 1 h 22 min
     - 44 min 45 s
   * - setup and hold at the flow's final report
     - +17.36 ps, -0.90 ps
     - +5.07 ps, -1.78 ps (BC, probe_bank[6] to lane_bank[6])
   * - whole build to GDS
     - 1 h 50 min
     - 1 h 7 min

Sign-off
--------

A whole `signoff run` on the routed tile before its repair stage
(signoff_tile_7, -D tile_final=base, 6 jobs, 17 min) passed 26 checks and
left two items:

.. code-block:: text

   FAIL  slack   fail pending/hold/*: nothing fails under the pending row
                 lpm_tile:slack:hold/*: remove the row
   OPEN  clocks  fail slew/func/TT: 71.459 ps (at most 60),
                 banks[2].u_bank.u_queue.slots[3].data[79]$_DFF_P_/CLK;
                 6 of 3990 pins over

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff_tile_6 (fourth build)
     - signoff_tile_7 (fifth build)
   * - setup, func at SS
     - +17.4 ps
     - +5.1 ps
   * - hold, func at FF
     - -0.9 ps
     - +3.4 ps
   * - hold, shift at SS (scan_en)
     - -38.1 ps
     - +26.6 ps
   * - clock slew at TT
     - 97.3 ps on 24 pins
     - 71.5 ps on 6 pins
   * - IR drop
     - 0.65% and 0.55%
     - 0.64%
   * - power
     - 49.95 mW
     - 49.98 mW

The six pins left over the clock-slew limit are on one leaf of queue slot 3
in bank 2: 15 registers over 50 by 32 um on one net, whose driver the tree
stage had already taken to BUFx16f (77.7 ps on its estimate). The size up
cannot help a net that long, so the next build splits such nets in two
(runs/tile_build_6.rst).

The repair stage's first pass on this database found the flow's own hold
at -1.78 ps at BC on probe inputs to lane registers and one SRAM tap net
at 73.1 ps, and so started its edits: 313 new or resized cells, the wires
of 2,608 nets taken off, and a detailed route whose first iteration left
13,542 violations (102 of them M1 spacing). We stopped it, since sign-off
had already passed hold on the unrepaired database.

What was not checked
--------------------

The route's shorter run time was not traced to a cause. The first
iteration's violations are about the same as the fourth build's, and the
later iterations converged faster.

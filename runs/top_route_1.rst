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

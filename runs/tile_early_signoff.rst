Tile early sign-off on the placed database
==========================================

We ran ``signoff run signoff/lpm_tile.toml --early`` on the placed tile of the
fourth placement run
(``build/lpm_tile/results/asap7/lpm_tile/base/3_place.odb``, output in
``build/signoff_tile_early``). It reads both modes' constraints on the
placed netlist with ideal clocks and no parasitics, and judges the taps.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 7 s
           note: only taps were judged, by the rows and by the 21695 of 21695 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 70 s
   PASS  sdc          20 of 20 items passed, 71 s
   figures: timed_endpoints=18548 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL lpm_tile (not signed off): 5 passed; not run: design, bench, ...

The two exceptions are the case analyses on ``scan_en``, 0 in ``func`` and
1 in ``shift``, each with its comment. The earlier placed database, on
which ``scan_en`` was still timed at 1 GHz, also passed the same five checks
with one exception and 22,574 timed endpoints. The fall to 18,548 is the
``SE`` pins, which are constant in both modes now.

An early run judges neither slack nor clock latencies, reference pins or
what a port delay counts from. Those wait for a routed database.

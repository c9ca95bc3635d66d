Top placement at 1.0 GHz
========================

``make top-place`` takes ``lpm_top`` through synthesis, floorplan and
placement on the tile's run-time views (LEF and Liberty of the placed tile,
``build/lpm_top/tile_view``). Timing is at the slow corner (WC) with ideal
clocks, placement parasitics, 5% derates, the 10% SRAM derate and 30 ps of
setup uncertainty, as the placed report ``3_top_placed_timing.rpt`` gives it.

First placement
---------------

Synthesis gave 50,244 cells. Placement without any setup repair ended at
WNS -166.0 ps and TNS -40.2 ns, 51,929 cells:

.. code-block:: text

   Startpoint: u_search.u_arbiter.first[1]$_SDFF_PP0_
   Endpoint: u_search.u_arbiter.fill[1][38]$_SDFF_PP0_
        7    6.2   85.8   90.4   90.4 ^ u_search.u_arbiter.first[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       10   11.5   74.4   63.9  154.3 ^ _74450_/Y (BUFx2_ASAP7_75t_L)
       10   11.6   76.1   61.6  215.9 ^ _74451_/Y (BUFx2_ASAP7_75t_L)
       10    7.5   50.3   56.2  272.1 ^ _74452_/Y (BUFx2_ASAP7_75t_L)
       10   14.8   96.2   65.5  337.7 ^ _74453_/Y (BUFx2_ASAP7_75t_L)
       10   12.8   82.7   74.3  412.0 ^ _74454_/Y (BUFx2_ASAP7_75t_L)
                            1105.7   data arrival time
                             -166.0   slack (VIOLATED)

The arbiter's rotation register reaches its grant logic through a chain of
five BUFx2 that synthesis built for fanout, 320 ps before any logic. The
flow's resizing step after global placement repairs only slew and load,
and ORFS leaves setup repair to the clock tree step, so nothing rebuilt the
chain. Timing-driven global placement stops in the resizer here (RSZ-2008
on the scan enable's input buffer), so it stays off for the top.

Fix
---

We added a setup repair to the detailed-placement hook
(``flow/lpm_top/place_report.tcl``): ``repair_timing -setup`` on placement
parasitics, then detailed placement again. A trial of the same repair on
the saved database gave -10.6 ps; the flow run gave:

.. code-block:: text

   [INFO RSZ-0094] Found 464 endpoints with setup violations.
       final |      11 |     576 |       28 |      0 |    15 |    +0.0% |   -6.342 |       -6.3 |       -6.3 |      1 | u_tile_0/scan_in[1]
   [INFO RSZ-0051] Resized 576 instances: 136 up, 0 up match, 0 down, 440 VT
   [INFO FLW-0970] placed: setup WNS -8.5 ps, TNS -28.6 ps at WC, hold WNS -1.2 ps at BC; 51644 cells, 0.7% SLVT

=====================  ==============  ==============
figure (WC, placed)    no repair       with repair
=====================  ==============  ==============
setup WNS              -166.0 ps       -8.5 ps
setup TNS              -40,190 ps      -28.6 ps
hold WNS (BC)          -1.5 ps         -1.2 ps
standard cells         51,929          51,644
SLVT cells             0.0%            0.7%
=====================  ==============  ==============

The last misses are chain inputs of the tiles (``scan_in`` into
``u_tile_0``), timed in ``func`` at the functional budgets of both levels,
which together leave no time for the wire across the top. They wait for the
budgets of the scan ports to be settled between the levels.

Not done
--------

The clock tree of the top is the stock one. It reached the tile clock pins
at 0.89 to 2.30 ns at the slow corner and its repair stopped at -1.73 ns, so
that run was stopped. The planned tree (tile pins early by the tile's
insertion delay) is not written yet.

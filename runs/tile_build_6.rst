Tile sixth and seventh builds: split clock nets and a wider hold margin
======================================================================

The fifth build's routed tile failed sign-off only on the clock slew of six
registers on one queue-slot leaf (71.5 ps at TT, signoff_tile_7), and its
repair stage was sent into a route that did not converge by the flow's own
hold reading of -1.78 ps at BC on probe inputs to lane registers
(runs/tile_build_5.rst). Both builds below start again from the tree stage.

Split clock nets
----------------

The leaf's driver was already a BUFx16f, so no size up could shorten its
15-register net over 50 by 32 um. The tree stage now gives such a driver a
twin on the same input net, cuts the loads in two at the median along the
longer side of their box and moves each driver to the middle of its half
(clock_split_round in flow/common/clock_resize.tcl). On the sixth build's
log the net was split twice, at 77.7 ps and then at 76.9 ps on its first
half, into four nets.

Hold at the probe inputs
------------------------

The sixth build (tile_build_6) put a chain of BUFx2 at each port whose hold
was under 20 ps, the scheme that fixed the top's input hold
(runs/top_port_hold.rst). On the tile that was 2,465 buffers on 427 ports,
placed at the pins and legalized around them, and the global route stopped
with overflow there (GRT-0116). The seventh build (tile_build_7) instead
raises the repairs' hold margin from 10 to 15 ps, since the route took
11.8 ps from the worst probe path of the fifth build, and the repair puts
its buffers at the loads. Its tree stage inserted 3,990 hold buffers on
1,550 endpoints, and the global route had no overflow.

The wider margin cost setup. The repair stage's reading of the seventh
build's routed tile was setup -5.00 ps and hold -0.32 ps, with slew or
capacitance violators, where the fifth build's had been +5.07 ps and
-1.78 ps, so the repair stage would have started its route again. We
stopped it and went back to 10 ps.

Eighth build
------------

The eighth build (tile_build_8) keeps the split nets and the 10 ps margin,
so it differs from the fifth only by the split. It ran from an empty tree
stage to GDS in 46 minutes on 8 threads, with a detailed route of 29 min
(9,922 violations after the first iteration, 0 after the last), and the
flow's final report read setup +25.35 ps. Its sign-off run, before the
repair stage (signoff_tile_8, -D tile_final=base, 7 jobs, 18 min):

.. code-block:: text

   FAIL  electrical  fail slew/func/SS: 2 pins over; worst place8584/A
                     0.3259 ns (at most 0.32), _22745_/B2 0.3215 ns
   OPEN  slack       fail hold/func/FF: -0.000382 ns (at least 0),
                     banks[1].u_bank.u_queue.slots[0].data[12]$_DFF_P_/QN to
                     banks[1].u_bank.read_context[4]$_DFF_P_/D;
                     2 of 9142 endpoints miss
   FAIL  clocks      fail pending/slew/*: nothing fails under the pending
                     row lpm_tile:clocks:slew/*: remove the row
   SIGNOFF FAIL lpm_tile (not signed off): 25 passed; failed: clocks,
   electrical; open: slack

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff_tile_7 (fifth build)
     - signoff_tile_8 (eighth build)
   * - setup, func at SS
     - +5.1 ps
     - +25.3 ps
   * - hold, func at FF
     - +3.4 ps
     - -0.38 ps on 2 endpoints
   * - hold, shift at SS
     - +26.6 ps
     - +26.6 ps
   * - clock slew at TT
     - 71.5 ps on 6 pins
     - 56.7 ps (met)
   * - data slew at SS
     - met
     - 325.9 ps on 2 pins against 320
   * - IR drop, power
     - 0.64%, 49.98 mW
     - 0.61%, 49.98 mW

The clock-slew row is closed and removed. The hold and data-slew misses
are small and of the kind the repair stage exists for, but its route does
not converge, so both stand in signoff/pending. The five builds of this
session show how little separates the routed tile from a pass: each fix
at the tree stage moved the last few picoseconds from one check to another.

What was not checked
--------------------

The eighth build's repair stage was not run. A tile-abstract run started
at another thread count redid the tile's early stages during the sign-off
run and was stopped in placement; the synthesized netlist it wrote is
identical to the one the build used, and the routed database and GDS that
sign-off read were not touched.

Tile sign-off, first whole run
==============================

``signoff run signoff/lpm_tile.toml --out build/signoff/lpm_tile -j 8 --record``
on the routed tile of ``runs/tile_route_2.rst`` (RTL 932ac6f, flow files as
at 45c4ce3 less the scan-buffer naming fix), 47 minutes. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   1 of 13 items passed
   FAIL  slack        31 of 36 items passed
   FAIL  clocks       5 of 10 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  routing, drc, lvs, placement, grid, macros, crossings, equiv, rtl,
         structure, size, sdc, constrained, exceptions, corners, design,
         bench, coverage, gatesim, mutants, lock
   SIGNOFF FAIL lpm_tile (not signed off): 21 passed; failed: power, ir,
         parasitics, slack, clocks, electrical

Misses, each a row of ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.15382 ns (at least 0), lane_valid[2]$_SDFF_PP0_/QN to
        banks[0].u_bank.u_queue.slots[4].data[44]$_DFF_P_/D; 634 of 9120 endpoints miss, by 33.11 ns in all
   fail hold/func/SS: -0.006991 ns, banks[0].u_bank.u_queue.slots[0].data[65]$_DFF_P_/QN to
        banks[0].u_bank.read_word[51]$_DFF_P_/D; 8 of 9120 endpoints miss
   fail hold/func/FF: -0.004396 ns, u_config.words[3].data[15]$_SDFF_PP0_/QN to u_config.read_word[15]$_DFF_P_/D
   fail slew/func/SS: 239 pins over; worst _31696_/A 0.6854 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _36803_/Y 23.6 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.06651 ns (at most 0.05), banks[2].u_bank.response_best_index[1]$_DFF_P_/CLK
        at 0.4938, mean 0.4273; 65 of 582 port registers over
   fail slew/func/TT: 106.74 ps (at most 60), u_config.words[0].data[6]$_SDFF_PP0_/CLK; 12 of 3990 pins over
   fail SS: 8 of 28639 loaded nets have no or partial parasitics (unrouted or open?): _00887_, _01471_,
        _02559_, _03657_, scan_out[0] and 3 more
   error run: the parasitics do not fit the layout (instance scan_out_buffer_scan_out\[3\]:A not found)

Diagnosis
---------

* Setup and slew: the spread placement that made the tile routable put
  bank 0's queue 150 um from the lane registers by the pins. The worst net
  is a BUFx3 with 18 loads whose far end reaches 685 ps of slew. The
  global-route estimates (-11.9 ps) did not show it; the extracted wire
  does. A repair of the routed database on extracted parasitics is the next
  step.
* Hold: a few paths of a few ps, inside bank 0 and the configuration port.
* Clocks: 176 ps of skew at WC, and a 200 ps delay chain that the tree
  builder put at the root, which also makes the top's tree 741 ps deep.
* Parasitics, power and IR drop: the scan-stitching script named the four
  scan output buffers after their bus ports, brackets and all, and the SPEF
  and the database then disagree on those names. The script now writes
  underscores; the four instances were renamed in place on the final
  database and the failed checks run again (``runs/signoff_tile_2.rst``).

The mutant check caught enough to pass, and its survivors (a clear-state
register held, clock-gate enables held open, the configuration capture
enables) are those listed in ``doc/design_review.rst``. Equivalence passed
with 88 of 13,232 compare points resting on 20,000 random cycles rather
than a proof. DRC passed with the markers of 14 rules that stock blocks
also break, which sign-off does not judge.

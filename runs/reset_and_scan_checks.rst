Four-state reset and scan shift checks
======================================

These are the first runs of the two simulation checks that the project keeps
beside the sign-off command, ``make four-state`` and ``make scan-shift`` (from
``scripts/checks.mk``). Each was also run once on a bad input to see it fail.

Four-state reset simulation
---------------------------

``scripts/four_state.sh`` compiles the RTL listed in ``design.json`` with
Icarus Verilog 13 (``-g2012``), the kit's SRAM model and the project's model of
the clock-gate cell (``tests/cases/icg_model.v``), under the bench
``tests/cases/four_state_tb.v``. Every register starts at X. Both resets are
held for 32 core cycles with both clocks running and every input at a known
value. From the 16th of those cycles to the end, ``key_ready``, ``res_valid``,
``reg_ack`` and each tile's ``resp_valid``, ``cfg_ack`` and ``cfg_busy`` are
sampled in the middle of every core cycle. The run goes through the sweep,
then asserts the core reset alone between clock edges, and then the
register-port reset alone while a staging write is held. Register accesses
start in the first ``reg_clk`` cycle after each reset, and a ``CMD`` write is
issued while each sweep runs.

Icarus cannot parse the edge-sensitive path in the specify block of the kit's
SRAM model, so the script simulates a run-time copy without that block under
``build/checks/four_state``.

.. code-block:: text

   FOUR-STATE first sweep 263 cycles, sweep after core reset 263 cycles
   FOUR-STATE PASS 948 cycles, 932 samples of 15 control outputs
   four-state: PASS

The sweep figures count from the release of ``rst_n`` to the rise of
``key_ready``, so they include the reset synchronizer and the reset registers
after it. The seven cycles beyond the 256 rows were not broken down further.

The bad input ``tests/cases/four_state_no_reset.patch`` removes the reset of
``reg_ack`` in the register-port block. The script applies it to a copy of the
RTL under ``build/checks``, and the run stops at the first unknown value:

.. code-block:: text

   FOUR-STATE FAIL reg_ack is x (cycle 39, after both resets)
   four-state: FAIL simulation exit status 1

Icarus takes the ``else`` branch of an ``if`` on an unknown condition, so this
simulation can show a known value where the hardware would start at either
value. It finds a control output that stays unknown, not every register
without a reset. Lookups were not run in this bench, because the kit's SRAM
model ORs each write into the old word, so the zero sweep leaves an unknown
table behind.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` takes the newest placed or later result of a block
(``3_place.odb`` to ``6_final.odb``, or ``6_final.v``) and writes its netlist
with OpenROAD. It then follows each chain back from ``scan_out[c]`` through
scan flops (``QN`` to ``SI``), buffers and inverters to ``scan_in[c]``. A
chain's length is its number of scan flops, and it inverts when the count of
flops and inverters is odd, because ASAP7's SDFH has only ``QN``. The check
fails if a chain is cut, loops, passes through another cell, starts at another
scan input, or if a scan flop is on no chain.

The simulation uses the kit's Verilog models in place for every standard cell,
through run-time wrappers that map the LVT and SLVT names to the RVT models.
The wrappers delay flip-flop outputs by 50 ps, so that a zero-delay clock tree
cannot let a flop take its neighbour's new value on the same edge. With
``scan_en`` at 1 and the clock at 100 MHz, each chain shifts ``0011`` for a
full length and then a walking one at a step of its own. Every output bit is
compared from the chain's length on.

Tile, ``build/lpm_tile/results/asap7/lpm_tile/base/3_place.odb``:

.. code-block:: text

   scan-shift: lpm_tile, 4 chains, lengths 997 998 997 998, inverting 1 0 1 0
   scan-shift: 3990 flops on chains, 3990 scan flops, 0 other flops
   SCAN PASS 4 chains, 2032 steps, 4138 bits compared
   scan-shift: PASS

The run took 2 min 50 s. Two bad inputs were run on copies of the same
netlist, made by the script from descriptions in ``tests/cases``:

=========================  ==========================================  =====================================
description                change in the copy                          result
=========================  ==========================================  =====================================
``scan_cut_si.txt``        chain 1, flop 10, ``SI`` left open          FAIL, chain 1 broken 988 flops back
                                                                       from the output
``scan_cut_se.txt``        chain 2, flop 500, ``SE`` tied low          FAIL, 578 of 4138 bits differ, all
                                                                       on chain 2
=========================  ==========================================  =====================================

The top has no placed netlist yet, so ``make scan-shift-top`` fails with
``no placed or later netlist of lpm_top``. It takes the top's netlist with the
tile's beside it and follows the chains through the tile instances. That path
was run once on a scratch netlist, two copies of an earlier stitched tile in
series with an inverter on one chain: 4 chains of 1992 to 1994 flops passed in
10 min 47 s. The top's run is estimated at about 30 minutes from that figure.

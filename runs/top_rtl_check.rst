Top's comparison with its RTL
=============================

Sign-off compares the top's final netlist with its RTL and fails, while the
final netlist's equivalence with the synthesized one passes (signoff_top_3).
We ran the comparison again on its own, on the same database, with
``signoff run signoff/lpm_top.toml --only rtl -j 4`` (signoff_top_rtl, 1700 s),
and got the same result with a points file identical to signoff_top_3's:

.. code-block:: text

   fail registers: 571 of 9851 registers' next states differ from the RTL: cfg_valid, u_regs_core.cfg_ack_selected, u_regs_core.cfg_rdata_q[0], u_regs_core.cfg_rdata_q[10], u_regs_core.cfg_rdata_q[11] and 566 more
   fail macros: 6 of 2292 macro inputs differ from the RTL: u_tile_3/cfg_valid, u_tile_3/rst_n, u_tile_2/rst_n, u_tile_1/cfg_valid, u_tile_1/rst_n and 1 more
   note: 405 registers of the RTL have no partner: u_regs_core.tile[0], cfg_valid[2], cfg_valid[1], cfg_valid[0], u_search.u_arbiter.fill[1][6] and 400 more
   note: 428 registers of the final netlist have no partner: _87349_, _87350_, _87351_, _87352_, _87353_ and 423 more

Ports, outputs (83 of 83), clocks and resets pass. The run gave no
random-run item or note, so the 483 undecided points have no random-run
result.

The netlist is of the frozen RTL
--------------------------------

The usual cause, a layout older than the RTL, does not apply. No file under
rtl/ has changed since 932ac6f, and design.json and designs/lpm_tile.json
differ from it only in their bench fields (run time and two added bench
runs). The top's synthesized netlist was written at 10:27 and the tile's at
10:24 on the day of 932ac6f, which was committed at 04:44. Each synthesis
stamp holds the hash of what made it, and the hash computed again from
today's files by the stamps' own recipe gives the stored value at both
levels (top ``291ebacd...``, tile ``96c87067...``). The RTL hashes that
signoff_top_3 recorded equal today's files too.

What synthesis changed
----------------------

Since equivalence with the synthesized netlist passes, the difference comes
from synthesis. We ran the flow's Yosys steps from its own canonicalized
RTLIL, without ABC, in a scratch folder (synth_trace). They gave the same
10,209 flops as the netlist, and the log shows three transformations.

- In each context group, Yosys turns the step tables of ``lpm_step`` (next
  length on a hit and on a miss, indexed by ``step_length``) into 128 by 7
  ROMs, folds ``step_length`` into their read ports and then places a
  register on the tables' outputs::

     Checking read port address `$auto$memory_bmux2rom.cc:63:execute$21615'[0] in module `\lpm_top': merged address FF to cell.
     Extracted data FF from read port 0 of lpm_top.$auto$memory_bmux2rom.cc:63:execute$21615: ...

  The netlist holds 60 such registers, which the RTL does not have: the 48
  ``...slot[0].u_context.issue_next_hit`` and ``issue_next_miss`` flops and,
  by count, the 12 unnamed ones (``_87349_`` to ``_87360_``) listed only in
  the final netlist. ``_87349_`` drives eight gates, one per context of a
  group. Every context's ``next_hit_q`` and ``next_miss_q`` read these
  registers, and most unmatched points lie after them (context state, step
  picks, probe queues, lane valids, the arbiter's fill counts, the result
  queue's outputs).
- The four tile reset flops all load ``core_open``, and wreduce keeps one of
  them (``Removed top 3 bits (of 4) from FF cell lpm_top.$driver$tile_reset_n``).
  In the netlist, ``tile_reset_n[0]`` drives ``rst_n`` of all four tiles.
- The command's ``tile`` field and the upper bits of its ``bank`` field both
  load ``command_tile`` under the same enable, and opt_merge merges them
  (``Redirecting output \Q: \u_regs_core.tile [0] = \u_regs_core.bank [2]``,
  and ``bank [3]`` with ``tile [1]``). ``cfg_valid[tile]``,
  ``cfg_ack_selected`` and the read word ``cfg_rdata_q`` are then selected by
  the merged flops.

Diagnosis
---------

This is not a functional difference in operation. Each merged or moved flop
equals the RTL's copies after the first clock edge (the reset flops and the
table registers) or after the first command, which loads ``tile`` and
``bank`` together in the cycle that the engine leaves idle. What ``tile``
selects is used only in the command states that follow. The RTL leaves the
copies' power-up values free, and the comparison starts each unpaired
register free. From a start where ``tile`` and ``bank[3:2]`` differ, the
RTL's ``cfg_valid`` and the netlist's differ. That is the one register
listed as differing, and the same start gives the tiles' ``cfg_valid``
inputs, as a start where the reset flops differ gives their ``rst_n``. The
bench passes on both netlists from the all-ones start (signoff_top_3).

These are synthesis transformations that the comparison cannot pair. The
command's help says that merged registers are handled, and here the merged
copies can start apart in the RTL, so the points list them as having no
partner. We found no fault of the sign-off command. The strobe's flops are
also named ``u_regs_core.cfg_valid`` in the netlist and ``cfg_valid`` in the
RTL's reading, which is why both names stand among the points without a
partner.

Fix
---

The fix goes in two synthesis files of the top. Both are synthesis inputs
of ``make top-synth``, so synthesis runs again and every later stage of the
top follows.

- flow/lpm_top/config.mk: ``export SYNTH_ARGS = -noabc -nordff``, so that no
  flop is folded into a read port and ``step_length`` stays in front of the
  step tables.
- flow/lpm_top/synth_tiles.tcl, which the canonicalize step sources: split
  the three registers into single-bit flops and keep them.

.. code-block:: tcl

   simplemap {lpm_top/c:$driver$tile_reset_n} {lpm_regs_core*/c:$driver$tile} {lpm_regs_core*/c:$driver$bank}
   opt_dff {lpm_regs_core*/w:tile} {lpm_regs_core*/w:bank} %u %ci1 {lpm_regs_core*/t:$_DFF_P_} %i
   setattr -set keep 1 lpm_top/w:tile_reset_n %ci1 {lpm_top/t:$_DFF_P_} %i
   setattr -set keep 1 {lpm_regs_core*/w:tile} {lpm_regs_core*/w:bank} %u %ci1 {lpm_regs_core*/t:$_DFF*_} %i

The ``opt_dff`` line gives ``tile`` and ``bank`` their enable before the keep
attribute is set. Without it, the later ``opt_dff`` rebuilds those flops
without the attribute, and opt_merge merges them again.

.. list-table:: Flops of the scratch synthesis (no ABC)
   :header-rows: 1

   * -
     - flow as built
     - with the fix
   * - flops
     - 10,209
     - 10,154
   * - registers after the step tables
     - 60
     - 0
   * - tile reset flops
     - 1
     - 4
   * - flops of ``tile`` and ``bank[3:2]``
     - 2
     - 4

Apart from these, the two flop lists are the same name for name. The fix has
been tried only in that scratch synthesis, with the hook's lines sourced as
Tcl. ABC mapping, the top's layout and sign-off's comparison after the fix
have not been run. The step tables then sit between ``step_length`` and the
next-length registers of the contexts, so the next build's timing has to
confirm that the probe loop keeps its cycle. The tile needs nothing, since
its own comparison passes (signoff_tile_5).

On the fourth build (signoff_top_12, signoff_top_13)
----------------------------------------------------

The fourth build was synthesised with the fix above. ``signoff run
signoff/lpm_top.toml --only rtl,equiv,structure,crossings -j 3`` on its
routed database before the repair stage (signoff_top_12) passed equiv,
structure and crossings. In rtl, the macro inputs now all match (2,292 of
2,292), and the registers failed on another cause::

   fail registers 109 of 10045 registers' next states differ from the RTL:
   u_search.group[0].u_group.u_queue.count[0], ... and 104 more
   note: 140 registers of the RTL have no partner: u_search.u_arbiter.fill[1][6], ...
   note: 140 registers of the final netlist have no partner:
   u_search.group[0].u_group.u_queue.read_slot[0], ...

In points.txt the RTL's side lists the arbiter's ``fill[0:15][0:7]`` and the
netlist's side ``fill[0][0:63]`` and ``fill[1][0:63]``: synthesis names the
Verilog array of 16 words of 8 bits as two words of 64 bits. The 109
registers that differ are those that the fill state feeds (the lanes'
``lane_valid``, the arbiter's ``bank_idle``) and the probe queues' count,
head copy and read pointer. The check's note asks for such registers to
keep their names or to be listed as moved. signoff/lpm_top.toml now lists
``u_search.u_arbiter.fill*`` under ``[[retimed]]`` with that reason.

The same check then passed (signoff_top_13, ``--only rtl -j 2``, 258 s):
9,642 of 10,171 registers proved, every clock, reset and macro input
proved, and the 529 points that the fill registers feed rest on 64 random
runs of 20,000 cycles with no difference. The probe queues' read pointers
pair once the fill registers are listed. Both rows lpm_top:rtl:* left
signoff/pending. These two runs read the routed database before the repair
stage; the whole run reads the repaired one.

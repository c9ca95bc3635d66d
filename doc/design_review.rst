Nausori-LPM design review
=========================

The plan was reviewed before any design work, against the requirements
alone. Every fault below was shown with a concrete case, worked step by step
or by arithmetic, and the plan was fixed as stated before the RTL was
written. Each row names the test or run that covers it. A later change to
the architecture is reviewed the same way and adds its rows here. Rows R13
to R16 come from a second reading of the plan against the requirements,
after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The two candidates of a probe often return on different cycles (22%
       to 31% of probes in a first queueing estimate, 31% in ``make model``
       at one key every two cycles), and two or more probes of one lane
       group often complete in the same cycle (35% to 43% of cycles in the
       estimate, 44% in ``make model``). With no field to hold the first response and one step
       unit per group, responses were lost.
     - serious
     - Each context keeps a tally of its current probe, written from any of
       the 16 response registers. A ready picker per group feeds the step
       unit, and a bypass keeps the uncontended loop at seven cycles. A new
       key's first hash goes through the same picker.
     - ``make model`` (split returns, same-cycle completions, context
       count). ``+test=workload`` checks every result. ``+test=latency``
       checks the seven-cycle loop through the 55-cycle bound.
   * - R2
     - A register-port reset during a ``CLEAR`` (256 cycles) lets the
       register side raise a new request while the core is still busy. The
       old command's acknowledge is taken as the new one's, so a write is
       reported done and never made. Staging registers cleared or rewritten
       by the reset can also be written torn.
     - serious
     - The data registers on both sides of the crossing have no reset. The
       core returns a synchronized busy level, and after its reset the
       register side starts nothing until the core is idle and the
       acknowledge is low.
     - ``+test=reset_reg`` pulses ``reg_rst_n`` during a ``CLEAR`` and
       during an ``ENTRY_WRITE``, then writes and reads back one entry and
       makes an access in the first cycle after the reset.
   * - R3
     - ``rst_n`` falls just before a clock edge with ``key_valid`` and
       ``key_ready`` high. A registered ``key_ready`` with a synchronous
       reset stays high to that edge, and the sender sees a transfer that
       the core in reset drops.
     - serious
     - ``key_ready``, ``res_valid`` and ``reg_ack`` are ANDed with a
       register of their domain that closes one cycle before the logic
       behind them enters reset (changed by R14; the first fix ANDed the
       asynchronously asserted synchronizer output).
     - ``+test=reset_core`` and ``+test=reset_reg`` assert each reset alone
       in mid-traffic at several phases, check that no handshake completes
       during it, and make an access in the first cycle after it.
   * - R4
     - At ``QUEUE_DEPTH`` 2, four lanes aim at one empty bank in one cycle.
       Each lane sees room, all four issue, the bank takes three and a
       probe is lost, so its context never finishes. Counting room as
       issued less popped blocks a lane too often at depth 2 to hold the
       throughput.
     - serious
     - Lanes are taken in a rotating order each cycle. A lane is granted
       only if both of its banks still have room after the earlier grants
       of that cycle, counted for the probe's arrival cycle with the depth
       and bypass, less the known pops.
     - ``make model`` at every depth from 2 to 8, with its overflow check.
       ``+test=bank_conflict`` sends four lookups to one bank together.
   * - R5
     - A tile has about 590 pins near one corner. The channels around the
       northwest tile had to carry two tiles' worth, 1,280 nets over 1,540
       tracks (83%), against the 60% limit. The east tile's strip below the
       notch was 6.5 um.
     - serious
     - The tiles that face the northwest tile are mirrored (MX and MY), so
       their pins meet it at the same offsets and a broadcast net crosses a
       channel straight, on one track for both tiles. Broadcast bits go on
       the long edge, configuration data narrows to 32-bit words, and the
       east tile sits at the south edge of the arm with a 10 um strip.
       Planned loads are 59% and 49%.
     - scripts/channel_tracks.py on the real pin list before pin placement.
       The top's global-route congestion at its first full pass.
   * - R6
     - The next-hop macros have no write mask, so writing one 32-bit entry
       rewrites the other three in its row.
     - minor
     - Software writes a whole row of four entries from the staging
       registers.
     - ``+test=nexthop`` writes a row and reads back all four entries.
   * - R7
     - Two finishing lookups read one next-hop macro in about 1.7% of
       cycles (1.1% in ``make model``), and the result path had no
       arbiter.
     - minor
     - A four-way arbiter per next-hop macro. The loser waits in its
       context, and a read starts only with a result-queue slot free.
     - ``+test=workload`` and ``+test=backpressure``, results checked
       against the brute-force match. ``make model`` models the arbiter.
   * - R8
     - Clock-gated registers with a synchronous reset keep their power-up
       value, because no enable opens during reset. A context that powers
       up busy is never freed.
     - minor
     - Each clock-gate wrapper ORs its domain's reset into the enable.
     - The four-state reset simulation (Icarus), in which no control output
       is unknown after reset. Sign-off gate simulation from random starts.
   * - R9
     - Error counters read in ``reg_clk`` while they count at 1 GHz can
       return a torn value.
     - minor
     - Counters are read through ``COUNTER_READ``, which returns a snapshot
       taken in the core.
     - ``+test=parity`` forces parity errors, reads the counters and clears
       them.
   * - R10
     - With every top register balanced to the tiles (about 430 ps of clock
       latency), a result register launches late and misses the 500 ps
       output delay by about 70 ps if the budget counts from the clock pin.
     - none
     - No fix needed. Port budgets count from the mean clock arrival at the
       port registers, so the latency does not take from the 500 ps. The
       port registers of each interface share one balanced branch to meet
       the port-skew bar.
     - Sign-off timing in ``func`` at every corner, with its port-skew
       check.
   * - R11
     - The top comes to about 25,000 cells (8,700 flip-flops before logic)
       against the planned 18,000.
     - minor
     - The cycle model sets the smallest context count that holds the
       throughput with margin, and the planned size follows the first
       synthesis.
     - ``make model``, which chose eight contexts per group (32 in all).
       First synthesis of ``lpm_top``, counted.
   * - R12
     - Choosing ``QUEUE_DEPTH`` to come nearest 22,000 cells always picks 8,
       which adds queue entries that the throughput may not need.
     - none
     - Kept. Every depth from 2 to 8 is acceptable, a deeper queue absorbs
       more bank conflicts, and the tile's size is set from synthesis. The
       chosen depth is recorded with its measured throughput and area.
     - First synthesis of ``lpm_tile`` at depths 2, 4 and 8, and
       ``make model`` at the chosen depth.
   * - R13
     - A register-port reset while a table write is on its way to the core.
       If the reset opened the staging registers' clock gates, the
       unreset staging flops would load whatever ``reg_wdata`` carries
       during the reset, and the core would write a mixed entry that still
       passes parity.
     - serious
     - Already held: the staging gates take a constant 0 for reset and
       open only on a staging write. The command fields are loaded only
       when a command is taken. The specification now says so.
     - ``+test=reset_reg`` pulses ``reg_rst_n`` during an ``ENTRY_WRITE``
       with ``reg_wdata`` and ``reg_addr`` changing every cycle, then reads
       the entry and the staging words back and looks the entry up.
   * - R14
     - The handshake outputs were ANDed with the asynchronously asserted
       reset synchronizer, so a reset made ``key_ready``, ``res_valid`` or
       ``reg_ack`` fall at any point of the cycle. A neighbour that is not
       reset samples them inside its setup window for about half of all
       assertion times, and can advance one of its registers and not
       another. Timing analysis does not check that path.
     - serious
     - Both synchronizers now take assertion through their two stages as
       well. A register after each closes the handshake outputs at a clock
       edge, and the logic behind them enters reset one cycle later, so a
       transfer on that edge is taken by running logic and then handled as
       any transfer in flight. Resets must be held four cycles.
     - ``+test=reset_phase`` asserts each reset alone at many phases of the
       cycle with both ports busy and checks that the handshake outputs move
       only at their clock's edges and no result is lost twice or invented.
   * - R15
     - A register-port reset during a ``CLEAR``, with a request held from
       the first ``reg_clk`` cycle after the reset. If the busy
       synchronizer were reset to idle, the request would be accepted while
       the core still runs the ``CLEAR``, and the ``CLEAR``'s acknowledge
       would be taken for it.
     - serious
     - Already held: the busy and acknowledge synchronizers have no reset
       and keep following the core through the reset, and the register side
       waits for three idle samples in a row before it takes anything.
     - ``+test=reset_reg`` holds an ``ENTRY_WRITE`` from the first cycle
       after a reset during a ``CLEAR``, and checks that its acknowledge
       comes after the ``CLEAR`` ends and that the entry was written.
   * - R16
     - A finished lookup waits for a result slot, with no upper bound while
       ``res_ready`` is low, before it reads its next-hop entry. Software
       that removes a route and rewrites its next-hop index meanwhile makes
       the lookup return the old route's length with the new next hop.
       No software delay is safe.
     - serious
     - New ``CMD`` code 8, ``DRAIN``: the core records its busy contexts
       and acknowledges once each has read its next-hop entry. Software
       issues it between removing the last reference to an index and
       rewriting the index.
     - ``+test=drain`` holds ``res_ready`` low with lookups waiting, removes
       the route, checks that ``DRAIN`` is not acknowledged until the
       lookups have read their next hop, then reuses the index. It then
       issues ``DRAIN`` while keys keep coming and ``res_ready`` is high in
       25% of cycles, and checks that the acknowledge comes within 157
       results of the write: the bench's bound on results that leave while
       one lookup is in flight (125), and 16 more for each crossing between
       the clocks. Lookups that start after the command are not waited for.

The review also worked through these points and found no fault: the search
on an example with routes at /8, /16, /24 and /40, six probes on 63 of the
65 paths and seven on two, the 54-cycle latency, the 94-bit lane, the key
and result words, the entry fields (100 of 128 bits used), the next-hop
index, the all-zero entry after a clear, the tile and die areas and the
2.5 to 1 outline, macro pin access from an 18 um bank channel, the
wire-only cycles 2 and 5, cycle 4 at about 840 ps with LVT cells, hold at
the fast corner with buffers, the key and register-port budgets, static IR
drop at about 1.1 W/mm2 within the 1% and 2% shares, the routing layers,
and SLVT use under 25%.

Known weaknesses
----------------

The mutant check on the current bench (``signoff run
signoff/lpm_top.toml --only mutants``, last in mutants_top_2) catches 27
of 30 mutants over all modules and 17 of 20 in control logic. Two mutants
that used to survive are now caught by ``+test=reset_core``. They let the
register side load the ``CMD`` way or bank field from the register inputs
after it had taken the request. The run now holds an ``ENTRY_WRITE`` across
``rst_n``, so that the core takes it only when the sweep ends, and cuts its
handshake with ``reg_rst_n`` just before that while the inputs show another
``CMD`` write. The entry must then be written as issued or not at all, and
every slot that a mix of the two commands' fields would name must stay
empty.
With either mutant the entry lands in another slot.

The survivors below cannot be caught from the top's ports, as explained
for each.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no bench run can catch it
   * - ``lpm_context_group`` best-match valid stuck at 1 in the index mask
       (group 2, context 1, bit 3)
     - On a miss the index reaches only the next-hop stage, which reads no
       macro for a miss and returns a zero next hop. Bit 3 does not even
       select the macro. No output can change, but the proof does not
       finish on the whole top within its time.
   * - ``lpm_round_robin`` mask bit 0 inverted in next-hop macro 3's arbiter
     - Group 0 then takes that macro whenever it asks. The arbiter still
       grants one request in every cycle with a request, so only the order
       of results changes, and the interface leaves that order free. The
       ``backpressure`` and ``drain`` runs give the same longest wait with
       and without it.
   * - ``lpm_ready_picker`` pointer bit 4 inverted in group 1's step picker
     - Only the order in which the group's contexts take their steps
       changes, and the specification sets no order there. The longest
       wait in the ``backpressure`` run grows from 87 to 98 results
       (mutants_top_2), inside the bench's bound of 125 (16 keys in the
       ingress queue, 31 other contexts, 16 results in the result queue and
       two more lookups for each other context). A tighter bound would rest on an
       arbitration order that the specification does not state.
   * - ``lpm_tile`` configuration capture enable stuck at 1 (tile 1,
       ``config_bank``) or inverted (tile 0, ``config_op``)
     - A tile uses the captured fields only in the cycle of an operation,
       because the top never sends one that has to wait. It sends entry
       operations only to an idle bank that it holds, and nothing while a
       tile sweeps. The top also keeps each field stable for at least two
       cycles before an operation, and the bank field until its next
       command, so capturing every cycle, or in the cycle before, gives
       the same values. The tile's own bench, which runs only in the
       tile's draw, fails on a copy of the RTL that captures
       ``config_bank`` in every cycle, and on one that captures
       ``config_op`` only in cycles without ``cfg_valid`` (all four runs
       each).
   * - ``lpm_tile_config`` stage writes not held off during the sweep
       (tile 2)
     - The top sends nothing to a tile until its sweep has ended. An
       operation sent on the core's last edge before it enters reset
       arrives in the tile's first reset cycle, before the sweep starts,
       and the reset zeroes the staging register. The tile's own bench
       fails on a copy of the RTL with this change in both
       ``+test=sweep`` runs, because the stage write is then
       acknowledged during the sweep and the sweep writes the staged word
       into the rows that follow.

A trial copy of the bench, not kept in the repository, recorded a
signature of every top output at every edge of its clock. It gave the same
signature with and without each of the three tile mutants in all twelve
runs, and in a trial run of 360 entry commands and three ``CLEAR``
commands under lookup traffic, and 72 entry commands with ``rst_n``
asserted at each of the first 72 core cycles after the request. A monitor
in that trial saw no tile operation wait, and none arrive during a sweep.
The signature does change with the step-picker mutant in the
``backpressure`` run, which passes.

The tile's own draw (``signoff run signoff/lpm_tile.toml --only mutants``)
also runs the tile's own testbench (``tb/lpm_tile_tb.sv``, runs
``+test=traffic`` and ``+test=sweep`` with two seeds each). It drives the
tile's ports with what the top never sends, by the rules in the
*Nausori-LPM integration notes*, section "Tile ports". With the top's bench
alone the draw caught 28 of 30 and 14 of 20. With both benches it catches
30 of 30 and 20 of 20, and no tile mutant survives. The rows below are
the former survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``clearing`` stuck at 1
     - Every run of the tile's bench. The sweep after a reset then ends
       with a ``cfg_ack`` that no operation asked for.
   * - Clear start not held off during a sweep
     - ``+test=sweep``. A clear sent during the sweep after a reset must
       wait for it and run a sweep of its own. With the mutant it is
       acknowledged at the end of the first sweep and ``cfg_busy`` falls
       256 cycles early.
   * - Clock-gate enable held open on a single queue slot (four mutants,
       banks 0, 1 and 2)
     - Every run of the tile's bench. Each run queues probes during a
       sweep, and ``+test=sweep`` fills every bank queue to
       ``QUEUE_DEPTH``. Every queued probe must come back in order with its
       own context when the sweep ends. With the mutant the slot loads
       zeros while it waits, and a response returns context 0.
   * - ``lpm_tile`` capture enable inverted for ``config_word`` and
       ``config_bank``
     - Every run of the tile's bench. The operation fields are random in
       every cycle without ``cfg_valid``, so a field taken from the cycle
       before lands a stage word or an entry in the wrong place, or makes
       an entry operation wait for another bank.

The tile-port rules that this bench checks were written down after
reading the tile's RTL, since the specification gives only the top's
ports. The bench therefore holds the tile to a description of what it
does, and a rule there that the RTL gets wrong by design would not show.
One rule reads like a quirk rather than an intent: a stage write that
waits out a sweep takes ``cfg_wdata`` when it runs, so the top must hold
the word until the acknowledge, as it does.

The top's draw makes its tile mutants on one tile instance inside
``lpm_top`` (``u_tile_0`` to ``u_tile_3``), which the tile's bench does
not instantiate, so its tile rows above stand even with that bench run
from the top's configuration (tried in the CI trial at f3eaec4: 27 of 30
and 17 of 20, survivors 93, 100 and 105 as before). The same changes are
caught in the tile's own draw.

Coverage of the twelve runs leaves a few lines unreached. The parity error
counters are never driven to saturation (0xFFFF), which the interface
requires; a run would need more than 65,535 bad responses in one tile. The
default arms of the command engine's and the register side's state cases
cannot be reached from the ports.

The overflow assertion in ``lpm_bank_queue`` was judged from the first
cycle, so the top's gate-level simulation from random register values
stopped on it before the top's reset synchronizer reached the tiles
(signoff_top_3). The check now waits for the first reset, in simulation
only, and the same simulation passes (signoff_top_8).

Three weaknesses of the implementation were found in its runs. In shift
mode the scan enable reaches the ``reg_clk`` chain as a crossing from
``clk``, and the crossing's 1 ns bound counted from the clock edge at its
source while the scan enable's budget counts from the ``clk`` registers'
mean arrival, about 600 ps later, so no layout met it (handoff_top_1,
top_cts_trial_3). A trial that timed that branch against ``reg_clk``
failed sign-off's constrained check (top_early_3); the shift constraints'
later change, at the end of this section, closed it. The repair
stage's detailed route sweeps the whole tile in each iteration, about 20
minutes on 8 threads, however few nets it routes (runs/tile_eco_4.rst).
Timing repair swaps scan flops to SLVT although the dont-use list names
them, so every repair is followed by a swap back and a second pass without
Vt swaps (runs/top_place_seed.rst).

Two more were found in the top's third build. The port budgets count from
a reference register at the mean clock arrival, and the timer gives that
register's clock path no common-path credit against the register that
captures the port's data. The 5% derates therefore take about a tenth of
the insertion delay from the hold of every port path with a zero minimum
delay, 75 ps at the top's 634 ps insertion. The tree stage now puts a chain
of buffers at each such port instead of leaving thousands of endpoints to
the repair (runs/top_port_hold.rst). The scan outputs carry the key
inputs' budget in func, 500 ps at the top, while the tile reserves 600 ps
outside its own scan outputs, so the two budgets leave the top's wires from
a tile's scan output to the south edge almost nothing of the cycle.
scan_out[8] missed by 14.45 ps at the top's global route (top_grt_5).

Three more came out of the tile's repair stage and the top's fourth build
(runs/tile_eco_8.rst). The repair stage read the flow's branch of the tile's
constraints, which times scan_en's hold from a minimum delay of 0, and its
margins were those of placement, so it edited many paths that sign-off
passes. It now reads sign-off's func branch with margins of 3 ps and 3%.
Its detailed route of only the touched nets stalled at about 300
violations whatever the size of the edit, so it now routes every net again
on the incremental global route's guides, which takes about 30 minutes on
the tile (tile_eco_9). The tile signs off with +0.83 ps of hold at FF
(signoff_tile_10), which leaves nothing for the top's flat timing, where
hold inside a block reads a few picoseconds worse than alone. At the top,
global placement left the register port's output buffers up to 290 um
from their pins, and the resizer does not buffer the net from such a buffer
to its output port: reg_rdata read up to 858 ps of slew after the third
build's global route. Port buffers are now moved to their pins after
global placement (flow/lpm_top/port_buffers.tcl), and the long net inside
the block is buffered by the resizer. After the fourth build's tree stage,
the only setup misses are the 9 scan outputs of the tiles' chains, down to
-51.18 ps (top_cts_7), which the scan output budgets above explain.

Four more came out of the top's repair stage and the late kit's ECO
(runs/top_eco_3.rst, runs/late_eco_tile_4.rst). OpenROAD's repair_design
skips every driver that a case analysis holds constant, while sign-off
judges the slew of such nets in every mode: a repair in func mode, with
scan_en held low, never sees the scan enable tree. The top's repair stage
therefore reads the flow's constraints with scan_en free. Routing every
net again after a repair moves nets that were near a limit: the top's
stage removed the 196 slew misses it repaired on, and the new route put
three others over, up to 357.7 ps on a 165 um two-pin net (signoff_top_15).
The scan outputs met their 500 ps budget after the stage's Vt swaps
(+6.69 ps at scan_out[3]), so the budgets above hold, with little to
spare. The clock resize passes by a driver already at the largest size:
the late kit's extra capacitance put one queue slot's leaf, driven by a
BUFx16f, at 67.8 ps at SS and 63.3 ps at TT, which no size can mend. The
late ECO now splits such a leaf between its driver and a twin
(eco/late_clock_split.tcl). The port registers of the two levels, which
were within 24.8 ps of their common mean after the third build's tree
(targets_3), are 34.1 ps (lanes) and 36.6 ps (responses) from it on the
routed fourth build at WC (targets_4), against 30 ps: the tile clock pins
of tiles 0 to 2 arrive 278.3 ps after the root at WC, about 22 ps later
than the top's register mean less the tile's insertion.
At the tree stage of the latest build the same figures are 28.6 ps and
29.6 ps (targets_5): the lane and response registers of the top and the
four tiles spread over 50 to 54 ps at WC, most of it the tile's own skew,
and the tiles' registers sit 21.2 ps (lanes) and 5.2 ps (responses) after
the top's, because the tile clock pins lead by the tile's insertion to the
mean of all its registers. The bar therefore leaves the route 1 to 2 ps,
and the routed top moves its register mean 15 ps earlier than the tree
stage estimated. Leading the tile pins by the insertion to the tile's lane
and response registers, and estimating the tree's wires with the RC of the
layers that the route gives them, is left to try.

The latest build measures where the offset comes from (top_grt_targets_1,
targets_6, ``make top-grt-targets``). On the global-route estimate under
the flow's layer RC, the database that the route stage repaired on, the
port registers are within 26.6 ps (lanes) and 24.0 ps (responses) of their
common mean at WC, and the tiles' registers sit 6.6 ps after and 6.0 ps
before the top's. The extraction of the same routed database, before the
repair stage, reads 35.8 and 38.9 ps, with the tiles' registers 32.3 and
18.9 ps after the top's. The top's register mean falls from 638.7 ps to
590.7 ps, the pins of tiles 0 to 2 from 300.0 ps to 281.0 ps and tile 3's
from 296.9 ps to 258.6 ps: the clock nets' extracted capacitance is 0.697 of the estimate on the register tree and
0.806 on the tile clock feeds (scripts/clock_cap_compare.py). The layer RC
was fitted on signal nets in the middle of the top cell, with the vias'
share folded in (runs/top_rc_correlation.rst), and it overstates the clock
nets, the register tree more than the feeds. The tree stage balances on
its own placement estimate (the clock wires at the platform's M5 figures,
flow/lpm_top/cts_plan.tcl): register mean 608.1 ps, tile pins 269.8 ps on
tiles 0 to 2 and 276.6 ps on tile 3 (top_cts_9), so against the
extraction it puts the register mean 17 ps late and the pins of tiles 0 to
2 11 ps early. One factor on every clock wire cannot mend both: the trunks
that feed the tiles keep 0.81 of their estimated capacitance in all (0.56
to 0.97 by net) while the register tree's nets keep 0.70. The fix that follows is a
clock-net RC fitted on this extraction for each kind of clock net (the
register tree's nets, the tile trunks), used by the tree stage to place the
tile pins, so that the offset that the tree builds is the one that the
extraction reads. It needs the
top rebuilt from its tree stage and has not been made.

The repair stage after the top's route is the longest part of a rebuild:
each of its two passes routes every net again, about 2 h on 14 threads
(top_eco_4), because the top's route stage repaired to the global-route
estimate with no margin. That estimate read setup +1.22 ps and no slew
violator (top_grt_7), while the routed top's extraction read 54 slew nets
and a setup miss. The tile's stages have kept margins since its first
routed build (flow/lpm_tile/config.mk), and its repair stage finds no miss
and keeps its database. The top's route stage now repairs with 20% slew,
10% capacitance and 10 ps setup margin, and the repair stage keeps a
routed top whose own extraction shows no miss (``ECO_SKIP_CLEAN``). On the
same tree (top_cts_10) the global route then buffers 308 nets where it
buffered 70, swaps 330 cells to a faster Vt, and ends at +8.61 ps on the
estimate, in 35 min 42 s against 19 min 17 s (top_grt_8). Its detailed
route reached 0 violations in six iterations and 1 h 58 min (top_drt_9).
Its own extraction is not clean (top_eco_5): the slew misses fall from 54
nets to 4 pins (up to 380.6 ps), every internal setup path meets (worst
+2.12 ps), but the scan output scan_out[3] misses by 24.05 ps, from
``u_tile_0``'s scan output through three repeaters to the south edge
against its 500 ps budget, and one scan input misses hold by 4.02 ps at
FF. The margins therefore do not yet take the repair pass off the serial
path. The scan outputs' budget weakness above is what remains of setup.
The rebuild on the kept tile views repeats these misses to the figure
(top_eco_6). Sign-off's slack, electrical and clocks checks on that
unrepaired database (signoff_top_19, partial) read output setup -15.53 ps
at scan_out[3] at SS, hold -2.89 ps at FF on one path from the port
scan_in[16] to a scan input, and the same four slew pins, while its clock
checks pass. The repair stage's first pass on it (74 new or resized cells,
every net routed again to 0 violations in 1 h 15 min) leaves setup
-4.09 ps and one slew pin at 329.72 ps on its own extraction, with hold
+5.60 ps (top_eco_6), so a rebuild still takes a second pass.
In signoff_top_19's reports the scan_out[3] path at SS leaves ``u_tile_0``'s
clock pin at 292.0 ps, spends 571.3 ps in the tile's arc to its scan
output and 252.6 ps in three BUFx12 repeaters and the output buffer, and
arrives at 1115.8 ps, against a budget that counts from the clock
arrival of a register of the top's register block. The hold path at FF
runs from scan_in[16] through one hold buffer and one repeater, 61 ps in
all, to a flop whose clock comes 61.0 ps after the register that the
port's budget counts from.

The rebuild's serial path was the tile's build and then the top's, since
the top's stages read the tile's views. The tile's build repeats itself
exactly from an empty build folder (tile_build_9 to tile_build_12), so its
hand-off views are now kept in the repository (views/lpm_tile, written by
``make tile-views-update``), and the top's stages read them: ``make
signoff`` builds the tile beside the top's stages through its global route.
The top's detailed route (about 35 GB) then waits for the tile's build
(12 GB) to end, since the two together have exceeded the machine's 48 GB
once (top_route_6), and the top's final stage, which merges the tile's
GDS, and its sign-off wait for ``make tile-views-check``, which writes the
views again from the tile build and fails on any difference. On the
machine of tile_build_12 the tile took 1 h 27 min from empty and the
top's tree stage 28 min.

The shift mode's constraints held every path between ``clk`` and ``reg_clk``
to the functional crossings' 1 ns bound, which counts from the launching
clock's edge at its source, while ``scan_en``'s 400 ps budget counts from
the ``clk`` registers' mean arrival, about 590 ps after that edge: its tree
into the ``reg_clk`` chain missed by 479.6 ps at SS whatever the layout
(signoff_top_15). In shift the tester drives both clocks from one timing
generator, so the shift constraints now time the paths between the domains
for setup at the 10 ns shift period, as the scan enable's tree should be
timed, and leave their hold out, since a capture cycle pulses one domain at
a time. Sign-off's constrained, exceptions and sdc checks pass on them, and
shift setup reads +964.4 ps at SS (signoff_top_17). The two rules are
written for the test program in the integration notes.


# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level (`lpm_top`) with four copies of one hardened tile (`lpm_tile`).

![Routed lpm_tile: SRAM macros grey, flops blue, other cells green](doc/img/lpm_tile_final.png)

The picture is the routed tile after its repair stage (tile_build_10), drawn from its final DEF by flow/lpm_tile/picture.py: eight bank macros along the north edge, the logic in the southern strip and the bank channels, and the pins in the southeast. doc/img/lpm_top_place.png shows the top placed on the tile's views in the latest build (top_place_11, `make top-picture`). doc/img/lpm_top_final.png is the routed top of the current build before its repair stage (top_final_8, drawn from the base variant's final DEF by `make top-final-picture TOP_FINAL_RESULTS=build/lpm_top/results/asap7/lpm_top/base`): the four tiles and the four next-hop SRAMs grey, the top's logic between the western tiles and the eastern tile.

## Release state

This is not release 1.0: the top is not signed off. The figures below are those of the commit named in the last line of this section, each with the run that gave it (runs/runs.csv, which gives each run's commit).

- Tile: SIGNOFF PASS, rebuilt from an empty build folder on a new machine in 1 h 27 min (tile_build_12) and signed off again (signoff_tile_14, and signoff_tile_15 with nothing else writing the tile's files): 28 checks pass, setup +21.38 ps at SS, hold +0.83 ps at FF, IR drop 0.60%, 49.98 mW. Every figure repeats tile_build_9 to tile_build_11 and signoff_tile_11 to signoff_tile_13. Its hand-off views are kept in views/lpm_tile (tile_views_1), and the top's stages read them, so the top builds beside the tile.
- Top: SIGNOFF OPEN. Its last whole run (signoff_top_16, on the repaired fourth build top_eco_3) passes 27 checks and misses only data slew on 3 pins at SS, 357.7 ps against 320 ps; with the shift constraints of this commit its shift setup is +964.4 ps (signoff_top_17). The top is built now with margins in its route stage's repair (20% slew, 10% capacitance, 10 ps setup). Rebuilt on the kept tile views, that build repeats itself stage by stage: tree stage (top_cts_11), global route with no overflow and +8.61 ps of setup on the estimate (top_grt_9), detailed route to 0 violations in six iterations and 1 h 7 min (top_drt_10) and final stage (top_final_8). On its own extraction under the flow's constraints it misses as top_eco_5 did (top_eco_6): setup -24.05 ps at the scan output scan_out[3], from u_tile_0's scan output through three repeaters against its 500 ps budget, hold -8.17 ps, and 4 slew pins up to 380.61 ps; every internal setup path meets. Sign-off's slack, electrical and clocks checks on that unrepaired database (signoff_top_19, partial) read output setup -15.53 ps at scan_out[3] at SS, hold -2.89 ps at FF on one path from scan_in[16] to a scan input, and the same 4 slew pins; its clocks pass (clock slew 31.4 ps at TT, port-register skew 12.8 ps at SS against 50 ps). The repair stage's first pass (74 new or resized cells, every net routed again to 0 violations in 1 h 15 min) leaves on its own extraction setup -4.09 ps, hold +5.60 ps and one slew pin at 329.72 ps (top_eco_6); it ended too close to the end of the session for a sign-off run to read it, and its second pass was not run (TOP_ECO_PASSES=1).
- Own checks: the scan flush passes on the rebuilt top after the first repair pass and on the tile (scan_shift_top_5, scan_shift_tile_3), the four-state check at this commit (four_state_5); targets fail on the rebuilt top after the first repair pass at 34.1 and 36.6 ps against 30 ps for the port registers across the levels (targets_7, the figures of targets_4), while the global-route estimate that the route stage repaired on reads 26.6 and 24.0 ps (top_grt_targets_1): the clock nets' extracted capacitance is 0.70 of the flow's estimate on the register tree and 0.81 on the tile feeds; flat timing fails at scan_out[1], -34.3 ps in func at SS, and passes at FF and in shift on the rebuilt top (flat_timing_4, the func figures of flat_timing_3).
- Late kit's ECO: the tile's signs off (signoff_tile_eco_4); the top's has not run on the design.
- One `make signoff` from a clean checkout has not run whole. By the stage times measured on this session's machine, with the tile's build beside the top's stages to its global route, its serial path is the tile (1 h 27 min, tile_build_12), the top's detailed route after it (1 h 7 min, top_drt_10), the final stage (8 min, top_final_8), one pass of the repair stage (1 h 15 min, top_eco_6), its finishing and the top's sign-off (about 40 min): about 4 h 40 min with one repair pass, about 6 h with two, and about 3 h 20 min if the routed top needed none. These are stage times, not one measured run.

The README's figures stand as of this commit. The whole top sign-off run (signoff_top_16) comes from a build on the stages of c2d3749; the tile's figures from tile_build_12 and signoff_tile_15 at 6f65079 and 2d82df0, whose tile stages are those of this commit; the top's current build from the stages of d5da566, which are those of this commit and differ from 983974d only in the route stage's split into global and detailed route and the kept tile views.

## RTL freeze

The RTL is frozen at commit 932ac6f, with the last changes that review cases called for: reset assertion synchronized in both domains so that handshake outputs change only at clock edges (design review R14), and the `DRAIN` command for the reuse of next-hop indices (R16). The outline derived from the synthesized area is in doc/outline.rst. A later RTL change needs a reason from a report, a review or a failing test. One such change has been made: the queue overflow check in `lpm_bank_queue` waits for the first reset, in simulation only, because the top's gate-level simulation from a random start stopped on it before the reset reached the tiles (signoff_top_3; it passes in signoff_top_8).

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. "Sign-off" figures come from `signoff run` on the extracted layout. Each row names the run that gave its figure; runs/runs.csv gives the run's commit and what it was run on. The tile's figures come from its build from an empty build folder at this commit's flow (tile_build_12, signoff_tile_15), which repeat tile_build_9 to tile_build_11 and signoff_tile_11 to signoff_tile_14 exactly. The top's routed figures come from its fourth build after its repair stage (top_eco_3, flow of commit c2d3749) and its last whole sign-off run (signoff_top_16); the top rebuilt on the flow of this commit is routed (top_drt_10) and its repair stage has not ended (top_eco_6).

| target | specification | measured | met | run |
|---|---|---|---|---|
| core clock `clk`, tile | 1.0 GHz | setup WNS +21.38 ps at SS, hold +0.83 ps at FF | yes | signoff_tile_15 |
| core clock `clk`, top | 1.0 GHz | setup WNS +10.40 ps at SS, output setup +6.69 ps at scan_out[3], hold +5.86 ps at FF | yes | signoff_top_16 |
| register-port clock `reg_clk` | 250 MHz, asynchronous | timed at 4.0 ns in func; within the top's setup and hold figures above | yes | signoff_top_16 |
| scan shift | 100 MHz | tile: setup +2.456 ns at SS; top: setup +964.4 ps at SS with the shift constraints of this commit (-479.6 ps under the former 1 ns bound between the clocks, signoff_top_16); scan flush of the routed top: SCAN PASS, 24 chains, 43,210 bits compared, on the fourth build and on the rebuilt top | yes | signoff_tile_12, signoff_top_17 (partial), scan_shift_top_4, scan_shift_top_5 |
| key input and result output delay | 400 ps and 500 ps | in the top's sign-off slack; worst output scan_out[3] +6.69 ps | yes | signoff_top_16 |
| register-port delay, each way | 1.8 ns | in the top's sign-off slack | yes | signoff_top_16 |
| throughput | at most 2.0 cycles per lookup | 1.651 | yes | bench `+test=workload` in every sign-off run and `make ci` |
| latency without contention | at most 55 cycles | 54 | yes | bench `+test=latency` |
| standard cells at synthesis | about 138,000 (4 x 22,000 + 50,000; the top corrected from the estimate of 18,000 in the specification's size section) | 140,318 (4 x 22,532 + 50,190) | near | tile_synth_9, top_synth_3; by unit: top_synth_units_1, tile_synth_units_1 |
| SLVT cells | at most 25% | tile 0.82%, top 2.63%, 1.46% over the design | yes | targets_4 |
| tile starting utilization | 54% | 54.0% | yes | `make tile-check` |
| channels between tiles | at most 12 um | 11.976 um west, 11.964 um north | yes | targets_4 |
| outline | 2.5 to 1, northeast notch a third by a half | 695.25 x 278.10 um, 2.500 to 1, notch 231.75 x 139.05 um | yes | doc/outline.rst, targets_4 |
| channel track load (design review R5) | at most 60% | west 54.7%, north 54.8%, east strip 57.2% by track count; global-route map means 48.7%, 42.2% and 49.2% | yes | `make top-channels` on top_place_4; top_grt_map_1 |
| clock slew | 60 ps at TT | tile 58.47 ps; top 32.5 ps | yes | signoff_tile_12, signoff_top_16 |
| data slew | 320 ps at SS | tile: no violator; top: no violator after the repair stage's second pass (3 pins up to 357.7 ps after the first, signoff_top_16) | yes (top: partial run) | signoff_tile_12, signoff_top_18 (partial) |
| tile clock insertion | (own figure) | 336.7 ps at WC to the mean of 3,990 registers | | tile_abstract_9, tile_build_10 |
| port registers across the levels | (own figure, within 30 ps of their common mean) | latest build after the first repair pass: lanes 34.1 ps, responses 36.6 ps at WC (30.7 and 35.4 ps at BC), the figures of the fourth build (targets_4); before the repair stage 35.8 and 38.9 ps (targets_6); on the global-route estimate 26.6 and 24.0 ps, at the tree stage 28.6 and 29.6 ps | no (routed) | targets_7, targets_6, top_grt_targets_1, targets_5 |
| flat timing of both levels | (own check) | func setup: top to tiles +281.3 ps, tiles to top -34.3 ps at scan_out[1] from u_tile_0, inside the tiles +21.6 ps, inside the top +10.4 ps; hold +0.9 ps inside the tiles at FF; shift setup +964.4 ps at SS and +983.0 ps at FF, shift hold +9.5 ps and +0.9 ps | no | flat_timing_4 |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | tile 0.604%; top 1.40% (VDD), 1.27% (VSS) | yes | signoff_tile_12, signoff_top_16 |
| power on the workload | (reported) | tile 49.98 mW; top 236.3 mW | | signoff_tile_12, signoff_top_16 |
| routing, DRC, LVS | clean | tile clean; top clean (DRC 258 rules in 2404 s) | yes | signoff_tile_12, signoff_top_16 |
| ECO for the kit's late release | no banned cell, 90% of cells in place, every target met | tile: SIGNOFF PASS, 0 banned instances, 99.99% of standard cells in place, 0.85% SLVT, setup +17.49 ps, hold +0.36 ps, clock slew 55.0 ps at TT; top: not run on the design | tile yes, top open | late_eco_tile_4, signoff_tile_eco_4, late_eco_checks_2 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS; top: SIGNOFF OPEN on the data slew row; late tile: SIGNOFF PASS; late top: not run | no | signoff_tile_13, signoff_top_16, signoff_tile_eco_4 |

`QUEUE_DEPTH` is 8, the depth whose tile comes nearest 22,000 cells (10,893 at 2, 14,823 at 4, 22,390 at 8; runs/tile_synthesis_depth.rst). The cycle model set 8 lookup contexts per lane group (doc/model.rst). The top's 50,190 cells are 2.8 times the first estimate of 18,000; the specification's size section gives the count by unit and the reason, and plans the top at 50,000.

## Status

Closed:

- the specification, interface, design review (R1 to R16), outline and integration notes in doc/, and the reference models (`make model`);
- the whole RTL, frozen, and the self-checking bench with twelve runs, which pass on the RTL, and the tile's own bench on the tile's ports (`tb/lpm_tile_tb.sv`, four runs); coverage is 99.2% of lines and 98.9% of branches at the top and 100% of both in the tile; the mutant check catches 27 of 30 and 17 of 20 at the top (mutants_top_3, the same six survivors as mutants_top_2) and 30 of 30 and 20 of 20 in the tile; the six top survivors are listed in doc/design_review.rst with the reason each cannot be seen at the top's ports; the drain run also issues `DRAIN` while keys keep coming and checks that it is acknowledged within 157 results of its write, which a drain tracker that waits for later lookups fails (mutant_drain_1, the fault of `lpm_drain` line 55 applied by hand);
- the tile, signed off, rebuilt from an empty build folder by one make target with the same figures each time (tile_build_9 to tile_build_12; signoff_tile_11 to signoff_tile_15), and its views kept in views/lpm_tile for the top, with a check that a tile build gives them byte for byte (tile_views_1); its hand-off views, each SDC read back alone (handoff_tile_3), and its scan flush (scan_shift_tile_3: 4 chains, 3,990 flops, 4,138 bits compared);
- the top's fourth build, routed and repaired (top_eco_3): every sign-off check passes on it except data slew on 3 pins (signoff_top_16), with the shift constraints of this commit (signoff_top_17); its hand-off views (handoff_top_2) and scan flush (scan_shift_top_4); the four-state reset check passes at this commit (four_state_5);
- the top rebuilt from an empty build folder on the route stage without margins (stages of 6b5c263), through the first pass of its repair stage, with the fourth build's edits and figures at every stage (top_place_11, top_cts_9, top_grt_7, top_drt_8, top_eco_4); its scan flush (scan_shift_top_5) and flat timing of both levels in shift (flat_timing_4) pass on it;
- the cause of the port registers' routed miss, measured on that build: the flow's clock-net capacitance estimate against the extraction (top_grt_targets_1, targets_6);
- the late kit's run-time copy (`make late-kit`), its measured cost on the frozen design (runs/late_kit_margin.rst), and the late ECO of the tile, signed off (signoff_tile_eco_4) with its own checks passing and each seen to fail on a bad input (late_eco_checks_2);
- the own checks (four-state reset simulation, scan flush, channel track loads, floorplan and placement checks, targets, flat timing, the repair stage's reading of its report, the late ECO's checks), each seen to fail on a bad input in tests/cases/;
- the outline, fixed at RTL freeze in both flows, which stop when the outline they compute differs from it.

Open:

- The top is not signed off. Its last whole run (signoff_top_16) is SIGNOFF OPEN on data slew: 3 pins at SS up to 357.7 ps against 320 ps, three nets that the repair stage's route of every net moved over the limit (signoff/pending, runs/top_eco_3.rst). The stage's second pass with a 10% slew margin, written for this, reached 0 routing violations once and was lost with the build folder before it was measured; on the rebuilt top it leaves no slew violator, on its own extraction (top_eco_4) and in sign-off's electrical check (signoff_top_18, partial); the whole sign-off run on that database has not been made.
- The port registers of the two levels are 34.1 ps (lanes) and 36.6 ps (responses) from their common mean at WC against 30 ps on the routed and repaired top (targets_4, targets_7). The cause is measured (top_grt_targets_1, targets_6; doc/design_review.rst): on the global-route estimate under the flow's layer RC they read 26.6 and 24.0 ps, and the extraction of the same routed database puts the top's register mean 48.0 ps earlier (590.7 ps against 638.7 ps) but the pins of tiles 0 to 2 only 19.0 ps earlier, since the clock nets' extracted capacitance is 0.70 of the estimate on the register tree and 0.81 on the trunks to the tiles. The tree stage's own estimate sits between the two (register mean 608.1 ps). The fix, a clock-net RC fitted on the extraction for each kind of clock net and used by the tree stage to place the tile pins, needs the top rebuilt from its tree stage and has not been made.
- Flat timing fails at scan_out[1], tiles to top -34.3 ps in func (flat_timing_4 on the rebuilt top, as flat_timing_3), where sign-off of the top alone reads the scan outputs +6.69 ps: the scan outputs carry the key inputs' 500 ps budget while the tile keeps its own, which leaves the top's wires from a far tile's scan output little of the cycle (doc/design_review.rst). The tile's hold at FF is met by 0.83 ps, and flat timing reads +0.9 ps inside the tiles.
- The late top ECO has not run on the design, since it needs the top's signed-off database.
- The top's build on the route-stage margins, rebuilt on the kept tile views (top_cts_11, top_grt_9, top_drt_10, top_final_8), repeats top_cts_10 to top_drt_9, and its extraction is not clean: under the flow's constraints setup -24.05 ps at scan_out[3], hold -8.17 ps and 4 slew pins (top_eco_6, as top_eco_5); in sign-off's slack and electrical checks output setup -15.53 ps at scan_out[3], hold -2.89 ps at FF from scan_in[16], and the same 4 slew pins, while clocks pass (signoff_top_19, partial, on the unrepaired database). So the repair stage still runs: its first pass (1 h 15 min) leaves setup -4.09 ps and one slew pin on its own extraction (top_eco_6), so make signoff would run a second pass. The scan output misses at the route, as the design review's budget note foresaw; its repair has so far come from the repair stage's Vt swaps.
- One `make signoff` from a clean checkout has not run whole; by this session's stage times it takes about 4 h 40 min with one repair pass (Release state above). The tile's stamps hash the thread count, so a tile target run with another NUM_CORES builds the tile again (tile_views_1); `make signoff` runs every level with one NUM_CORES.

## Tools

The project builds from its own checkout with the installed tools, which are required:

- the `signoff` command (the project's sign-off),
- OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 kit,
- Yosys with `read_slang`,
- Verilator,
- Icarus Verilog,
- KLayout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of every landing, called by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks on both levels, the tile through placement, the early sign-off checks, and the floorplan checks |
| `make signoff` | rebuilds both levels from the committed files to GDS, then runs `signoff run` on each level and the own checks; the tile's build runs beside the top's stages to its global route, which read the kept tile views; outside CI |
| `make model` | the functional and cycle models, checked against their bars |
| `make tile-abstract`, `make top-cts` | the tile to GDS, its repair on the routed database (`tile-eco-first`, and `tile-eco`, whose second pass runs only when the first leaves a miss) and its views; the top through its clock tree; each stage runs again only when the content of its inputs changes |
| `make top-grt`, `make top-route` | the top through its global route and repair, and its detailed route, as stages of their own |
| `make top-eco` | the top to GDS, then its repair on the routed database: repair and routing again, fill and GDS; `TOP_ECO_PASSES=1` stops after the first pass and says what it leaves |
| `make tile-views-update`, `make tile-views-check`, `make tile-views-case` | the tile's hand-off views that the top reads, kept in views/lpm_tile: written from a built tile, written again and compared with the kept ones (fails on any difference), and that check on a bad input |
| `make top-grt-targets` | the port-register targets on the top's global-route estimate, and its clock nets' capacitance against the extraction of the same routed top |
| `make top-congestion` | the top's global-route congestion map (PNG and figures) from OpenROAD's heat map |
| `make four-state scan-shift targets flat-timing` | the own checks |
| `make late-kit`, `make late-kit-case` | the late kit's run-time copy in build/late_kit, and the script's bad-input case |
| `make late-kit-count late-kit-margin-tile late-kit-margin-top` | banned instances and slack on the late rules, on copies of the routed levels |
| `make late-eco-tile`, `make late-eco-checks`, `make late-eco-cases` | the late kit's ECO on the frozen tile (FLOW_VARIANT late), its own checks (no banned instance, 90% of cells in place, SLVT share), and each check on its bad input |
| `make late-eco-tile-abstract`, `make late-eco-top`, `make late-eco-top-checks`, `make late-eco-top-cases` | the late tile's views, the late kit's ECO on the frozen top (written, not yet run on the design), and the top's ECO checks with their bad-input cases |
| `make top-synth-units tile-synth-units` | cells by unit, from each level's synthesis with its hierarchy kept |
| `make handoff`, `make handoff-cases` | the hand-off views of both levels in build/handoff, each SDC read back alone; the check's bad-input cases |

The documents are in doc/, starting with doc/index.rst. runs/ holds the table of runs (runs/runs.csv), sign-off's figures (runs/signoff.csv) and a record of each run that decided something.

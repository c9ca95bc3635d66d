# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level (`lpm_top`) with four copies of one hardened tile (`lpm_tile`).

![Routed lpm_tile: SRAM macros grey, flops blue, other cells green](doc/img/lpm_tile_final.png)

The picture is the routed tile after its repair stage (tile_eco_9), drawn from its final DEF by flow/lpm_tile/picture.py: eight bank macros along the north edge, the logic in the southern strip and the bank channels, and the pins in the southeast. doc/img/lpm_top_place.png shows the top level placed on the tile's views (top_place_8), and doc/img/lpm_top_congestion.png the second build's global-route congestion map (runs/top_route_1.rst).

This is not release 1.0: the top is not signed off. The state at this commit, each figure with the run that gave it (runs/runs.csv):

- Tile: SIGNOFF PASS (signoff_tile_10). Rebuilt from an empty build folder by `make tile-abstract` on 8 threads in 1 h 9 min 31 s (tile_build_9), with the same repair edits and route sequence as before, and signed off again: SIGNOFF PASS, 28 passed, setup +21.38 ps at SS, hold +0.83 ps at FF, clock slew 58.47 ps at TT, IR drop 0.604%, 49.98 mW (signoff_tile_11, 11 min).
- Top: its last whole run is SIGNOFF OPEN on the repaired fourth build (top_eco_3; signoff_top_16, 40 min): 27 checks pass, DRC (258 rules), LVS, rtl, gatesim, mutants, clock slew 32.5 ps at TT, IR drop 1.40% (VDD) and 1.27% (VSS), 236.3 mW; func setup +10.40 ps at SS, output setup +6.69 ps, hold +5.86 ps at FF. Open in that run: data slew on 3 pins at SS (357.7 ps against 320 ps; the row lpm_top:electrical:slew/* in signoff/pending) and shift setup -479.6 ps from scan_en into the reg_clk chain under the former 1 ns bound between the clocks. The shift constraints now time clk to reg_clk for setup at 10 ns with hold left out (the tester drives both clocks from one generator, and capture pulses one domain): shift setup +964.4 ps at SS, with constrained, exceptions, sdc and crossings passing (signoff_top_17, partial run).
- A second pass of the top's repair stage on its own extraction (96 slew buffers on 59 nets with a 10% slew margin) reached 0 routing violations, and was then lost with the build folder when the machine was shut down; it was never measured. The top has since been rebuilt from an empty build folder through its tree stage only (top_synth_5, top_cts_8, 27 min 37 s); its route, final and repair stages have not run again.
- Own checks on the repaired fourth build: flat timing fails only at scan_out[1] from u_tile_0, tiles to top -34.3 ps (flat_timing_3, before the shift constraints changed); the targets check fails on the port registers across the levels, 34.1 ps (lanes) and 36.6 ps (responses) from their common mean at WC against 30 ps (targets_4); the scan flush passes on 24 chains, 43,210 bits (scan_shift_top_4); the four-state check passes (four_state_4).
- Late kit's ECO: the tile's signs off (late_eco_tile_4, signoff_tile_eco_4: SIGNOFF PASS, 0 banned instances, 99.99% of standard cells in place, 0.85% SLVT, setup +17.49 ps, hold +0.36 ps, clock slew 55.0 ps at TT). The top's late ECO has not run on the design, since it needs the top's signed-off database.
- One `make signoff` from a clean checkout has not run whole; its wall time is not known. Measured from an empty build folder: the tile to its views 1 h 10 min, its sign-off 11 min, the top to its tree 30 min; earlier runs took the top's detailed route 1 h 13 min and its repair stage 1 h 18 min on 10 threads (top_drt_6, top_eco_3), the top's sign-off 40 min, and the late tile ECO 58 min.

The Targets table and the Status lists below were written at earlier commits and name the runs they come from; where they differ from the list above, the list above is newer. The README's figures stand as of this commit (the records of tile_build_9 and signoff_tile_11 on the flow of commit 86ba026).

## RTL freeze

The RTL is frozen at commit 932ac6f, with the last changes that review cases called for: reset assertion synchronized in both domains so that handshake outputs change only at clock edges (design review R14), and the `DRAIN` command for the reuse of next-hop indices (R16). The outline derived from the synthesized area is in doc/outline.rst. A later RTL change needs a reason from a report, a review or a failing test. One such change has been made: the queue overflow check in `lpm_bank_queue` waits for the first reset, in simulation only, because the top's gate-level simulation from a random start stopped on it before the reset reached the tiles (signoff_top_3; it passes in signoff_top_8).

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Figures named "placed" use ideal clocks and placement parasitics; "sign-off" figures come from `signoff run` on the extracted layout. The tile's figures come from its eighth build (tile_build_8, flow of commit 17b0175) after its repair stage (tile_eco_9, flow of commit 21e13a3), of the RTL of commit 932ac6f with the queue check's change of accfb23. The top's figures come from its fourth build (top_place_10 to top_drt_6, flow of commit 21e13a3 to 289fc20) on the signed-off tile's views, and from the partial sign-off run signoff_top_9; rows that name the second build (signoff_top_1, signoff_top_3, flat_timing_2) have not been measured again. runs/runs.csv gives the commit of each run, and the README's figures stand as of commit bd4fe71.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk`, tile | 1.0 GHz | eighth build after its repair stage: setup WNS +21.4 ps at SS, hold +0.83 ps at FF (met); before the repair, hold -0.38 ps at FF on 2 endpoints (signoff_tile_8) | `signoff run signoff/lpm_tile.toml` (signoff_tile_10); runs/tile_eco_8.rst |
| core clock `clk`, top | 1.0 GHz | fourth build, on the signed-off tile's views, routed; partial sign-off run (timing, layout, LVS): setup WNS -2.72 ps at SS on 3 of 22,616 endpoints inside the top; output setup -21.1 ps at scan_out[3], a tile's scan output against the 500 ps output budget; hold -9.95 ps at SS on 2 port paths (miss). Second build, whole run: setup -85.9 ps on 531 endpoints, hold -4.4 ps. Flat timing, second build: setup -45.6 ps top to tiles, -28.8 ps tiles to top; hold -15.8 ps tiles to top | `signoff run signoff/lpm_top.toml --only ...` (signoff_top_9), signoff_top_3; top_drt_6, top_ext_2; `make flat-timing` (flat_timing_2) |
| register-port clock `reg_clk` | 250 MHz, asynchronous | constrained at 4.0 ns; in the top's WNS | top_cts_6, top_grt_5 |
| scan shift | 100 MHz | shift times scan_en itself. Tile, repaired eighth build: setup +2.46 ns at SS, hold +0.83 ps at FF and +27.1 ps at SS (-38.1 ps at SS in the fourth build, before the flow timed scan_en's hold). Top, fourth build: setup -443.3 ps at SS from scan_en into the reg_clk chain (miss; -565.45 ps in the second build). The 1 ns bound between the clocks counts from clk's edge at the source while scan_en's budget counts from the clk registers' mean arrival, about 600 ps later, so no layout meets it (signoff/pending). Scan flush: SCAN PASS on the routed top's 24 chains, 43,539 bits compared | signoff_tile_10, signoff_top_9, handoff_top_1; `make scan-shift` (scan_shift_top_3) |
| key input and result output delay | 400 ps and 500 ps | set against the mean clock arrival; in the top's sign-off slack | signoff_top_1 |
| register-port delay, each way | 1.8 ns | as above | |
| throughput | at most 2.0 cycles per lookup | 1.651 | bench `+test=workload` (signoff_tile_1 and `make ci`) |
| latency without contention | at most 55 cycles | 54 | bench `+test=latency` |
| standard cells at synthesis | about 138,000 (4 x 22,000 + 50,000; the top corrected from the estimate of 18,000 in the specification's size section) | 140,318 (4 x 22,532 + 50,190); the top's latest synthesis 49,847 with 10,154 flip-flops | tile_synth_9, top_synth_3, top_synth_4; by unit: top_synth_units_1, tile_synth_units_1 |
| SLVT cells | at most 25% | tile 0.84% of 27,145 routed (fifth build); top 2.42% after its tree; 1.40% over the design | `make targets` (targets_3) |
| tile starting utilization | 54% | 54.0% | `make tile-check` |
| channels between tiles | at most 12 um | 11.976 um west, 11.964 um north | `make targets` (targets_1) |
| outline | 2.5 to 1, northeast notch a third by a half | 695.25 x 278.10 um, 2.500 to 1, notch 231.75 x 139.05 um | doc/outline.rst, targets_1 |
| channel track load (design review R5) | at most 60% | west 54.7%, north 54.8%, east strip 57.2% by track count; global-route congestion map: mean 48.7%, 42.2% and 49.2%, no overflow in the channels | `make top-channels` on top_place_4; `make top-congestion CONGESTION_ROUNDS=5` on top_cts_5 (top_grt_map_1) |
| tile clock insertion and skew | (own figure) | repaired eighth build: 336.7 ps insertion and 82.0 ps skew at SS, 49.8 ps of port skew; clock slew 58.5 ps at TT against 60 ps (met; 71.5 ps on 6 pins in the fifth build, 97.3 ps on 24 in the fourth) | signoff_tile_10, signoff_tile_7 |
| top tile-clock lead | tile pins early by the tile's insertion delay | fourth build's tree on the signed-off tile's 336.7 ps: tile pins 331.5 to 338.3 ps before the register mean of 608.1 ps at WC, behind a root chain of 11 BUFx4 (third build: 332.0 to 338.9 ps on 336.8 ps) | top_cts_7 (4_top_clock_plan.rpt), top_cts_6, runs/top_cts_plan.rst |
| port registers across the levels | (own figure, 30 ps from the common mean) | lane registers within 24.8 ps and response registers within 23.7 ps of their common mean at WC (met; 59.6 and 74.5 ps in targets_2) | `make targets` on the top's tree and the fifth build's routed tile (targets_3) |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | tile, repaired eighth build: 0.60%, 49.98 mW on the workload (eighth build before its repair: 0.61%) (third build: VDD 0.65%, VSS 0.55%) (0.38% and 0.42% in the second build, before the rails' cuts were spaced to 0.54 um). Top, second build: VDD 8.61% at u_tile_2, VSS 7.11% at u_tile_3 (miss), 236.4 mW. Top, fourth build with the new grid: 1.41% (9.85 mV), 236.27 mW (met; partial run signoff_top_10); the flow's own drop analysis reads 11.37% and 10.72% worst on it, not traced (top_final_5). Top with the new grid on a copy of the routed top, not routed again (estimate): VDD 1.02%, VSS 1.20% | signoff_tile_10, signoff_tile_8, signoff_tile_6, signoff_top_6, top_grid_1 (runs/top_grid_1.rst), signoff_top_10, top_final_5 |
| ECO for the kit's late release | no banned cell, 90% of cells in place, every target met | tile, on its signed-off database: 0 banned instances (the frozen tile had none), 99.99% of standard cells in place, 0.82% SLVT, setup +12.10 ps and hold +3.62 ps on the late kit (signoff_tile_eco_2); sign-off fails only on clock slew: 62.5 ps at TT on 8 pins (signoff_tile_eco_1), and 63.3 ps on 9 pins of the same leaf after the late stage bounded clock nets at 60 ps at WC before and after its route (late_eco_tile_3, signoff_tile_eco_2): the flow reads that leaf under 60 ps before the metal fill. Top: needs the top's signed-off database; banned instances on the third build's routed top: 69 SLVT scan flops from a repair's Vt swap, which the flow now undoes after every repair. On the late rules, setup fell by 31 ps at each level before repair (late_margin_tile_1, late_margin_top_1) | late_eco_tile_1, late_eco_tile_3, late_eco_checks_1, signoff_tile_eco_1, signoff_tile_eco_2, late_kit_count_1 (runs/late_eco_tile_1.rst, runs/late_kit_margin.rst) |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS, 28 checks pass, on the eighth build after its repair stage (the same build failed on hold and data slew before it, signoff_tile_8). Top: not signed off; its last whole run is that of the second build (SIGNOFF FAIL), and gatesim has since passed (signoff_top_8) | signoff_tile_10, signoff_tile_8, signoff_top_3; runs/tile_eco_8.rst, runs/top_signoff_1.rst |

`QUEUE_DEPTH` is 8, the depth whose tile comes nearest 22,000 cells (10,893 at 2, 14,823 at 4, 22,390 at 8; runs/tile_synthesis_depth.rst). The cycle model set 8 lookup contexts per lane group (doc/model.rst). The top's 50,190 cells are 2.8 times the first estimate of 18,000; the specification's size section gives the count by unit and the reason, and plans the top at 50,000.

## Status

Closed:

- the specification, interface, design review (R1 to R16), outline and integration notes in doc/, and the reference models (`make model`);
- the whole RTL, frozen, and the self-checking bench with twelve runs, which pass on the RTL, and the tile's own bench on the tile's ports (`tb/lpm_tile_tb.sv`, four runs); coverage is 99.2% of lines and 98.9% of branches at the top and 100% of both in the tile; the mutant check catches 27 of 30 and 17 of 20 at the top (mutants_top_2) and 30 of 30 and 20 of 20 in the tile, and the six top survivors are listed in doc/design_review.rst with the reason each cannot be seen at the top's ports;
- the tile, signed off: SIGNOFF PASS on its eighth build after the repair stage (signoff_tile_10), with setup +21.4 ps, hold +0.83 ps at FF, clock slew 58.5 ps at TT, no slew violator, routing, DRC and LVS clean, IR drop 0.60% and 49.98 mW. It builds from an empty build folder to GDS in 46 min on 8 threads (tile_build_8), and its repair stage takes 33 min: the repair reads sign-off's func constraints with margins of 3 ps and 3%, and routes every net again on the incremental global route's guides, since routing only the touched nets stalled at about 300 violations (tile_eco_8, tile_eco_9; runs/tile_eco_8.rst). Its hand-off views are built from it and each SDC reads back alone (handoff_tile_2);
- the top's second build to GDS with the repaired tile merged (top_final_2, top_gds_3) and its first whole `signoff run` (signoff_top_3), and its gate-level simulation with the tile's queue check waiting for the first reset (signoff_top_8);
- the top's placement with the search's 786 arbiter, lane and response registers held in the middle of the top cell during global placement, a slew limit on the tile pins so that repair buffers the long nets into the tiles, and a second repair pass after the flops go back to LVT (runs/top_place_seed.rst; top_place_8);
- the own checks: four-state reset simulation, the scan flush (24 chains of the routed top, scan_shift_top_3), channel track loads, floorplan and placement checks, the targets check, the flat timing script and the repair stage's reading of its own report, each seen to fail on a bad input in tests/cases/; the targets check passes on the top's new tree with the port registers of both levels within 24.8 ps of their common mean (targets_3);
- the outline, fixed at RTL freeze in both flows, which stop when the outline they compute differs from it;
- the late kit's run-time copy (`make late-kit`, its bad-input case in tests/cases/late_kit_bad) and the frozen design's measured cost on it (runs/late_kit_margin.rst);
- the top's tree stage with a hold chain at each data port short of the margin, since the port budgets' reference register gets no common-path credit (runs/top_port_hold.rst), which took the tree-stage hold repair from a stall at -49.95 ps to the 15 ps margin in 14 minutes; the top's third build through its tree, global route and detailed route on the routed views of the tile's fifth build: register mean 608.6 ps at WC, setup -14.45 ps on one endpoint after the global route's repair, no overflow, and 0 routing violations after 2 h 7 min on 6 threads (top_cts_6, top_grt_5, top_drt_5).
- the top's fourth build on the signed-off tile's views: port buffers moved to their pins after global placement, so that the register-port outputs no longer miss slew (runs/top_build_4.rst); tree stage with setup misses only at 9 scan outputs (top_cts_7), global route with no overflow (top_grt_6) and detailed route with no violation in 1 h 13 min on 10 threads (top_drt_6). Its partial sign-off run passes LVS (the short through u_tile_1 of the second build is gone), the macro check (the tile cell is the final tile's), clock slew, capacitance, routing, constraints and exceptions, and the levels check (signoff_top_9), and a second partial run passes the grid, power and IR drop at 1.41% against 2% with the new grid (signoff_top_10; 8.61% in the second build);

Open, each with its figure in signoff/pending or above:

- The tile's hold at FF is met by 0.83 ps only (signoff_tile_10). Flat timing, where hold inside a block reads a few picoseconds worse than alone, has not run on it.
- The top's fourth build has had a partial sign-off run only (signoff_top_9; design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, power, IR and DRC not run on it). It misses setup by 2.72 ps on 3 endpoints inside the top, output setup by 21.1 ps at scan_out[3], hold by 9.95 ps on 2 port paths, and data slew on 196 pins at SS (the scan enable tree's inputs worst at 459.3 ps). Its grid check failed on 4,492 supply pins of held clock buffers, which the final report's global_connect skipped; the final stage now releases them (flow/lpm_top/final_report_pre.tcl), and the grid passes (signoff_top_10). The top's repair stage on the routed database, which reads sign-off's func constraints, is written and has not run on this build. IR drop is met at 1.41% with the new grid (signoff_top_10). The RTL-comparison and DRC rows in signoff/pending still carry the second build's figures. The scan outputs carry the key inputs' 500 ps budget in func while the tile keeps 400 ps inside its own, which leaves the top's wires from a far tile's scan output to the south edge about 70 ps (doc/design_review.rst).
- The top's shift mode misses setup on scan_en's paths into the reg_clk chain by 565.45 ps (handoff_top_1). The 1 ns bound between the clocks counts from clk's edge at the source while scan_en's budget counts from the clk registers' mean arrival, so no layout meets it. Timing that branch against reg_clk fails sign-off's constrained check (top_early_3). A reg_clk register that retimes scan_en for that chain is left to try.
- Flat timing fails on the second build (flat_timing_2); it has not run on the third or fourth.
- The late kit's ECO of the tile ran on the signed-off tile (late_eco_tile_1): no banned instance (the frozen tile had none), 99.99% of standard cells in place, 0.82% SLVT, each check failing on its bad input (late_eco_checks_1). Its sign-off failed only on clock slew, 62.5 ps at TT on 8 pins of one leaf, because the route of every net moved that leaf's wires after the clock resize (signoff_tile_eco_1, runs/late_eco_tile_1.rst); the late stage now holds clock nets to 60 ps at WC before and after its route, with a second pass that sizes clock drivers (late_eco_tile_3), and its sign-off still reads 63.3 ps at TT on 9 pins of that leaf, whose driver the flow, reading it under 60 ps before the metal fill, never resized (signoff_tile_eco_2; the row lpm_tile_eco:clocks:slew/* in signoff/pending). The top's late ECO needs the top's signed-off database and has not run on the design. The top's hand-off views were last built on its second build (handoff_top_1).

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
| `make signoff` | rebuilds both levels from the committed files to GDS, then runs `signoff run` on each level (the tile's beside the top's build) and the own checks; outside CI |
| `make model` | the functional and cycle models, checked against their bars |
| `make tile-abstract`, `make top-cts` | the tile to GDS, its repair on the routed database (`tile-eco-first`, and `tile-eco`, whose second pass runs only when the first leaves a miss) and its views; the top through its clock tree; each stage runs again only when the content of its inputs changes |
| `make top-eco` | the top to GDS, then its repair on the routed database: the tile's obstruction band, the routed tile's cell, repair and routing again, fill and GDS |
| `make top-congestion` | the top's global-route congestion map (PNG and figures) from OpenROAD's heat map |
| `make four-state scan-shift targets flat-timing` | the own checks |
| `make late-kit`, `make late-kit-case` | the late kit's run-time copy in build/late_kit, and the script's bad-input case |
| `make late-kit-count late-kit-margin-tile late-kit-margin-top` | banned instances and slack on the late rules, on copies of the routed levels |
| `make late-eco-tile`, `make late-eco-checks`, `make late-eco-cases` | the late kit's ECO on the frozen tile (FLOW_VARIANT late), its own checks (no banned instance, 90% of cells in place, SLVT share), and each check on its bad input |
| `make late-eco-tile-abstract`, `make late-eco-top`, `make late-eco-top-checks`, `make late-eco-top-cases` | the late tile's views, the late kit's ECO on the frozen top (written, not yet run on the design), and the top's ECO checks with their bad-input cases |
| `make top-synth-units tile-synth-units` | cells by unit, from each level's synthesis with its hierarchy kept |
| `make handoff`, `make handoff-cases` | the hand-off views of both levels in build/handoff, each SDC read back alone; the check's bad-input cases |

The documents are in doc/, starting with doc/index.rst. runs/ holds the table of runs (runs/runs.csv), sign-off's figures (runs/signoff.csv) and a record of each run that decided something.

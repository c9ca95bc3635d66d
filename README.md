# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level (`lpm_top`) with four copies of one hardened tile (`lpm_tile`).

![Routed lpm_tile: SRAM macros grey, flops blue, other cells green](doc/img/lpm_tile_final.png)

The picture is the routed tile of its second build after the repair stage on its routed database (`make tile-eco`, tile_eco_3; the picture of tile_eco_2 is the same), drawn from its final DEF by flow/lpm_tile/picture.py (`make tile-final-picture`): eight bank macros along the north edge, the logic in the southern strip and the lower bank channels, and the pins in the southeast. doc/img/lpm_top_place.png shows the placed top level, and doc/img/lpm_top_congestion.png the top's global-route congestion map (runs/top_route_1.rst). Both levels are in their second build, with a new clock plan in the tile (runs/tile_build_3.rst). The tile's second build has been repaired on its routed database and signed off in a whole run whose routing, DRC and LVS are clean, with slack, clocks and electrical open (signoff_tile_5, runs/tile_eco_3.rst). The top's second build is routed with no violation (top_drt_4), written to GDS with the repaired tile's layout merged in, and signed off in its first whole run, which fails (signoff_top_3, runs/top_signoff_1.rst); doc/img/lpm_top_final.png shows it (`make top-final-picture`).

## RTL freeze

The RTL is frozen at commit 932ac6f, with the last changes that review cases called for: reset assertion synchronized in both domains so that handshake outputs change only at clock edges (design review R14), and the `DRAIN` command for the reuse of next-hop indices (R16). The outline derived from the synthesized area is in doc/outline.rst. A later RTL change needs a reason from a report, a review or a failing test.

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Figures named "placed" use ideal clocks and placement parasitics; "sign-off" figures come from `signoff run` on the extracted layout. Every figure here is from the frozen RTL of commit 932ac6f; runs/runs.csv gives the commit of the flow files for each run, and the README's figures stand as of the commit that last changed it.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk`, tile | 1.0 GHz | second build after the first pass of its repair stage: setup WNS -3.4 ps, 4 of 9,120 endpoints miss; hold WNS -50.7 ps at FF on 27 endpoints and -16.8 ps at TT on 14, SRAM write data with the SRAM clocked late through its tap (miss). Before the repair stage: setup -48.2 ps, hold -14.5 ps | `signoff run signoff/lpm_tile.toml` (signoff_tile_5), signoff_tile_3; runs/tile_eco_3.rst |
| core clock `clk`, top | 1.0 GHz | routed: setup WNS -85.9 ps, 531 of 22,726 endpoints miss; hold -4.4 ps at FF on 2 endpoints (miss). Global route after repair, estimates: setup +0.4 ps, hold +15.0 ps. Flat, both levels routed: setup -45.6 ps top to tiles, -28.8 ps tiles to top; hold -15.8 ps tiles to top | `signoff run signoff/lpm_top.toml` (signoff_top_3); top_grt_3; `make flat-timing` (flat_timing_2) |
| register-port clock `reg_clk` | 250 MHz, asynchronous | constrained at 4.0 ns; in the top's WNS | top_place_5, top_cts_5 |
| scan shift | 100 MHz | sign-off in `shift`: setup met at both levels; hold as in `func` (tile -50.7 ps at FF, top -4.4 ps at FF). Scan flush: SCAN PASS on the tile's 4 chains and on the routed top's 24 chains with the repaired tile's netlist, 43,539 bits compared | signoff_tile_5, signoff_top_3; `make scan-shift` (scan_shift_tile_2, scan_shift_top_3) |
| key input and result output delay | 400 ps and 500 ps | set against the mean clock arrival; in the top's sign-off slack | signoff_top_1 |
| register-port delay, each way | 1.8 ns | as above | |
| throughput | at most 2.0 cycles per lookup | 1.651 | bench `+test=workload` (signoff_tile_1 and `make ci`) |
| latency without contention | at most 55 cycles | 54 | bench `+test=latency` |
| standard cells at synthesis | about 106,000 (4 x 22,000 + 18,000) | 139,750 (4 x 22,390 + 50,190) | tile_synth_q8, top_synth_3 |
| SLVT cells | at most 25% | tile 0.95% of 27,439 routed; top 1.41% of 51,861 placed; 1.37% of 169,096 over the design with the top's tree | `make targets` (targets_1, targets_2) |
| tile starting utilization | 54% | 54.0% | `make tile-check` |
| channels between tiles | at most 12 um | 11.976 um west, 11.964 um north | `make targets` (targets_1) |
| outline | 2.5 to 1, northeast notch a third by a half | 695.25 x 278.10 um, 2.500 to 1, notch 231.75 x 139.05 um | doc/outline.rst, targets_1 |
| channel track load (design review R5) | at most 60% | west 54.7%, north 54.8%, east strip 57.2% by track count; global-route congestion map: mean 48.7%, 42.2% and 49.2%, no overflow in the channels | `make top-channels` on top_place_4; `make top-congestion CONGESTION_ROUNDS=5` on top_cts_5 (top_grt_map_1) |
| tile clock insertion and skew | (own figure) | second build, routed and repaired: 288.8 ps insertion at WC to the mean of 3,990 registers, extracted (tile_abstract_2); 302.4 ps estimated after the tree (tile_cts_5); clock port skew met; clock slew 162.1 ps at TT on 5 pins against 60 ps (signoff_tile_4). First build, routed: 427.3 ps insertion, 176.3 ps skew at WC | `make tile-abstract` (tile_abstract_2), signoff_tile_4, tile_cts_5, targets_1 |
| top tile-clock lead | tile pins early by the tile's insertion delay | 296.6 to 314.0 ps early at WC against 302.4 ps; top register mean 588.4 ps at WC (741.2 ps in the first build) | top_cts_5, runs/top_cts_plan.rst |
| port registers across the levels | (own figure, 30 ps from the common mean) | lane registers within 59.6 ps and response registers within 74.5 ps of their common mean at WC (miss) | `make targets` on the top's tree (targets_2) |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | tile: VDD 0.38%, VSS 0.42%, 50.1 mW on the workload (first build: VDD 1.39%). Top: VDD 8.61% at u_tile_2, VSS 7.11% at u_tile_3 (miss), 236.4 mW on the workload with reg_clk at 4 ns | signoff_tile_5, signoff_tile_2, signoff_top_6 |
| ECO for the kit's late release | no banned cell, 90% of cells in place | not started | |
| sign-off | SIGNOFF PASS at every level | tile, second build after the first repair pass: SIGNOFF FAIL only on four pending rows that nothing failed under any more (routing, DRC and LVS now clean), since removed; open slack, clocks and electrical. Top, routed, first whole run: SIGNOFF FAIL; failed gatesim, rtl, macros, power, ir, drc, clocks, levels and record; open lvs, slack and electrical; 18 checks pass. Every miss is in signoff/pending | signoff_tile_5, signoff_top_3; runs/tile_eco_3.rst, runs/top_signoff_1.rst |

`QUEUE_DEPTH` is 8, the depth whose tile comes nearest 22,000 cells (10,893 at 2, 14,823 at 4, 22,390 at 8; runs/tile_synthesis_depth.rst). The cycle model set 8 lookup contexts per lane group (doc/model.rst). The top's 50,190 cells are well above the planned 18,000, and the specification's size section gives the reason.

## Status

Closed:

- the specification, interface, design review (R1 to R16), outline and integration notes in doc/, and the reference models (`make model`);
- the whole RTL, frozen, and the self-checking bench with twelve runs, which pass on the RTL, and the tile's own bench on the tile's ports (`tb/lpm_tile_tb.sv`, four runs) with the tile-port rules in doc/integration.rst; coverage is 99.2% of lines and 98.9% of branches at the top and 100% of both in the tile, and the mutant check catches 27 of 30 and 17 of 20 at the top, 30 of 30 and 20 of 20 in the tile (CI trials at f3eaec4 and d54dd58, ci_trial_4 and ci_trial_5; mutants pass again in signoff_top_3), and the last CI trial, on a clean clone at 69d7950, passes 8 of 8 (ci_trial_7);
- the tile of the first build through routing with no violation, fill and GDS, its abstract and timing views one corner a run, and a whole `signoff run` on it (signoff_tile_1);
- the tile's second build through its tree, global routing with no overflow (tile_grt_6), detailed routing with no violation (tile_drt_6), fill and GDS, then the first pass of its repair stage on the routed database with the router's patches kept (tile_eco_3), its views one corner a run (288.8 ps clock insertion at WC) and a whole `signoff run` (signoff_tile_5): routing, DRC and LVS are clean, IR drop is 0.38% (VDD) and 0.42% (VSS), power is 50.1 mW, and placement, grid, equivalence, RTL, crossings, coverage, bench, gate-level simulation and mutants pass; runs/signoff.csv holds its figures;
- the top's second build through placement (top_place_5), its planned tree (top_cts_5), a global route with no overflow (top_grt_3), detailed routing with no violation (top_drt_4), fill and GDS with the repaired tile merged (top_final_2, top_gds_3), its global-route congestion map (top_grt_map_1, design review R5), and its first whole `signoff run` in both modes at every corner (signoff_top_3), whose every miss is in signoff/pending; runs/signoff.csv holds its slack and power figures (signoff_top_4, signoff_top_6);
- the own checks: four-state reset simulation (Icarus, FOUR-STATE PASS), the scan flush (SCAN PASS on the tile's four chains of its final netlist, and on all 24 chains of the routed top with the repaired tile's netlist in its four tiles, scan_shift_top_3), channel track loads, floorplan and placement checks, the targets check (`make targets`) and the flat timing script (`make flat-timing`), each seen to fail on a bad input in tests/cases/.

Open, each with its figure in signoff/pending or above:

- The tile misses hold by 50.7 ps at FF on 27 endpoints (configuration words to SRAM write data): the SRAM is clocked about 160 ps after those registers at FF, since its tap sits at the far end of its 64 um feed net. The repair stage's second pass, on the first pass's extraction, puts 196 hold buffers on 147 endpoints and 14 slew buffers; its detailed route, over 4,484 nets, has not run (runs/tile_eco_3.rst). The tree stage giving the tap a branch of its own remains the fix at the source. Setup misses by 3.4 ps on 4 endpoints, data slew by 8.4 ps on 8 pins at FF, and clock slew reaches 162.1 ps at TT on 5 pins behind a configuration word's clock gate (signoff_tile_5).
- The top misses setup by 85.9 ps on 531 endpoints inside the top, with the launch branch of the tree 68 ps late on the worst path; slew on 733 pins and capacitance on 35; clock slew of 234.0 ps at TT behind a buffer that the route's repair put on a reg_clk leaf net (signoff_top_3, runs/top_signoff_1.rst).
- The top was routed on the tile's view after its first tree. Eight top nets lie in the band that the routed tile's obstruction adds under its north edge, and four of them short through u_tile_1 in sign-off's trace; sign-off's macro check also finds the tile cell's obstructions older than the routed tile's LEF. The top's repair stage routes those nets again and gives the tiles the routed tile's cell. Its first attempt repaired setup to -27.0 ps on the parasitics read at the start, but its detailed route over 29,025 nets was stopped for time (top_eco_1, runs/top_eco_1.rst).
- Gate-level simulation at the top fails from every random start: the tile's queue assertion reads the power-up count before the top's reset synchronizer reaches the tiles. The RTL fix (the check starts at the first reset) changes the tile's synthesized netlist in a scratch synthesis, so it waits for the next build of both levels (runs/top_signoff_1.rst).
- Sign-off's comparison of the top's final netlist with its RTL fails on 571 registers (one differs, 570 unmatched) and 6 tile inputs, while its equivalence with the synthesized netlist passes; this has not been diagnosed.
- The top's DRC failed on markers that all lie inside the tiles, from the tile GDS without the router's patches; the top's GDS has since been merged with the tile of tile_eco_3 (top_gds_3), and its DRC runs on that GDS were stopped for time (signoff_top_5, signoff_top_7). The top's power and IR had no figure in signoff_top_3, because the bench's workload run drives reg_clk at 1.3 ns; with the workload named at 4 ns in signoff/lpm_top.toml, power is 236.4 mW and IR drop misses at 8.61% (VDD) and 7.11% (VSS) against 2%, worst at the tiles, whose supply comes down from the M9 straps through sparse M7 straps (signoff_top_6).
- The top's tree was balanced to the tile's 302.4 ps estimated insertion, against 288.8 ps on the routed tile (top_cts_5, tile_abstract_2). Flat timing of both routed levels fails (flat_timing_2, runs/flat_timing_1.rst).
- The locked size limits are twice the planned cell counts (signoff/pending, `locked_cells`).
- The top's draw leaves three mutants on tile instances and three that change only an order the specification leaves free (doc/design_review.rst).
- The ECO for the kit's late release is not started.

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
| `make signoff` | rebuilds both levels from the committed files to GDS, then runs `signoff run` on each level and the own checks; outside CI |
| `make model` | the functional and cycle models, checked against their bars |
| `make tile-abstract`, `make top-cts` | the tile to GDS, its repair on the routed database in two passes (`tile-eco`) and its views; the top through its clock tree; each stage runs again only when the content of its inputs changes |
| `make top-eco` | the top to GDS, then its repair on the routed database: the tile's obstruction band, the routed tile's cell, repair and routing again, fill and GDS |
| `make top-congestion` | the top's global-route congestion map (PNG and figures) from OpenROAD's heat map |
| `make four-state scan-shift targets flat-timing` | the own checks |

The documents are in doc/, starting with doc/index.rst. runs/ holds the table of runs (runs/runs.csv), sign-off's figures (runs/signoff.csv) and a record of each run that decided something.

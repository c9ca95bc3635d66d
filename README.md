# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level (`lpm_top`) with four copies of one hardened tile (`lpm_tile`).

![Routed lpm_tile: SRAM macros grey, flops blue, other cells green](doc/img/lpm_tile_final.png)

The picture is the routed tile before its repair stage, drawn from its final DEF by flow/lpm_tile/picture.py: eight bank macros along the north edge, the logic in the southern strip and the bank channels, and the pins in the southeast. It was drawn from the third build (tile_drt_7), and the fourth build, made again from an empty build folder, repeats that build figure for figure (tile_build_4). doc/img/lpm_top_place.png shows the top level placed on the tile's views in its latest build (top_place_8), and doc/img/lpm_top_congestion.png the second build's global-route congestion map (runs/top_route_1.rst).

The design is not signed off. The tile's whole sign-off run, before its repair stage, fails only on hold and clock slew (signoff_tile_6). Its repair stage stalled twice in detailed routing on this build and was stopped a third time with 103 M1 spacing violations left (runs/tile_eco_4.rst), so signoff_tile_6's misses stand for the tile. The top is placed on the tile's views with its search registers in the middle of the top cell (runs/top_place_seed.rst) and has not been routed again since its second build, whose misses stand in signoff/pending.

## RTL freeze

The RTL is frozen at commit 932ac6f, with the last changes that review cases called for: reset assertion synchronized in both domains so that handshake outputs change only at clock edges (design review R14), and the `DRAIN` command for the reuse of next-hop indices (R16). The outline derived from the synthesized area is in doc/outline.rst. A later RTL change needs a reason from a report, a review or a failing test. One such change has been made: the queue overflow check in `lpm_bank_queue` waits for the first reset, in simulation only, because the top's gate-level simulation from a random start stopped on it before the reset reached the tiles (signoff_top_3; it passes in signoff_top_8).

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Figures named "placed" use ideal clocks and placement parasitics; "sign-off" figures come from `signoff run` on the extracted layout. The figures of the tile's third build come from the flow of commit 63b519c and the RTL of commit 932ac6f with the queue check's change of accfb23, under which the tile's netlist lost the check's logic (22,532 cells against 22,390); the top's routed figures come from its second build, of the frozen RTL, and its placed figures from its latest placement (top_place_8). runs/runs.csv gives the commit of each run, and the README's figures stand as of commit 5c9ece3.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk`, tile | 1.0 GHz | third build, routed, before its repair stage (the fourth build repeats it, tile_build_4): setup WNS +17.4 ps (met); hold -0.9 ps at FF on 1 endpoint in func and -38.1 ps at SS on 11 endpoints in shift, scan_en to scan flops (miss). Second build after its repair stage's first pass: setup -3.4 ps, hold -50.7 ps at FF on 27 endpoints | `signoff run signoff/lpm_tile.toml -D tile_final=build/lpm_tile/results/asap7/lpm_tile/base` (signoff_tile_6), signoff_tile_5; runs/tile_cts_balance.rst |
| core clock `clk`, top | 1.0 GHz | second build, routed: setup WNS -85.9 ps, 531 of 22,726 endpoints miss; hold -4.4 ps at FF on 2 endpoints (miss). Flat, both levels routed: setup -45.6 ps top to tiles, -28.8 ps tiles to top; hold -15.8 ps tiles to top. Latest build, placed with the search registers seeded (estimates, ideal clocks): setup -5.3 ps, TNS -59.9 ps (-22.7 ps and -369.5 ps without the seed) | `signoff run signoff/lpm_top.toml` (signoff_top_3); `make flat-timing` (flat_timing_2); top_place_8, top_noseed_2 |
| register-port clock `reg_clk` | 250 MHz, asynchronous | constrained at 4.0 ns; in the top's WNS | top_place_8, top_cts_5 |
| scan shift | 100 MHz | shift now times scan_en itself. Tile, third build: setup met; hold -38.1 ps at SS from scan_en (miss). Top, second build (hand-off check): setup -565.45 ps at SS from scan_en into the reg_clk chain (miss). The 1 ns bound between the clocks counts from clk's edge at the source while scan_en's budget counts from the clk registers' mean arrival, about 600 ps later, so no layout meets it (signoff/pending). Scan flush: SCAN PASS on the routed top's 24 chains, 43,539 bits compared | signoff_tile_6, handoff_top_1; `make scan-shift` (scan_shift_top_3) |
| key input and result output delay | 400 ps and 500 ps | set against the mean clock arrival; in the top's sign-off slack | signoff_top_1 |
| register-port delay, each way | 1.8 ns | as above | |
| throughput | at most 2.0 cycles per lookup | 1.651 | bench `+test=workload` (signoff_tile_1 and `make ci`) |
| latency without contention | at most 55 cycles | 54 | bench `+test=latency` |
| standard cells at synthesis | about 138,000 (4 x 22,000 + 50,000; the top corrected from the estimate of 18,000 in the specification's size section) | 140,318 (4 x 22,532 + 50,190); the top's latest synthesis 49,847 with 10,154 flip-flops | tile_synth_9, top_synth_3, top_synth_4; by unit: top_synth_units_1, tile_synth_units_1 |
| SLVT cells | at most 25% | tile 0.95% of 27,439 routed; top 1.41% of 51,861 placed; 1.37% of 169,096 over the design with the top's tree | `make targets` (targets_1, targets_2) |
| tile starting utilization | 54% | 54.0% | `make tile-check` |
| channels between tiles | at most 12 um | 11.976 um west, 11.964 um north | `make targets` (targets_1) |
| outline | 2.5 to 1, northeast notch a third by a half | 695.25 x 278.10 um, 2.500 to 1, notch 231.75 x 139.05 um | doc/outline.rst, targets_1 |
| channel track load (design review R5) | at most 60% | west 54.7%, north 54.8%, east strip 57.2% by track count; global-route congestion map: mean 48.7%, 42.2% and 49.2%, no overflow in the channels | `make top-channels` on top_place_4; `make top-congestion CONGESTION_ROUNDS=5` on top_cts_5 (top_grt_map_1) |
| tile clock insertion and skew | (own figure) | third build: SRAM clock pins -41.1 to +4.9 ps from the register mean of 346.8 ps after the tree (estimates at SS; +35.5 to +60.3 ps in the second build); clock slew 97.3 ps at TT on 24 pins against 60 ps (miss; 162.1 ps on 5 pins in the second build). Second build, routed: 288.8 ps insertion at WC to the register mean | tile_cts_7, signoff_tile_6, tile_abstract_2 |
| top tile-clock lead | tile pins early by the tile's insertion delay | 296.6 to 314.0 ps early at WC against 302.4 ps; top register mean 588.4 ps at WC (741.2 ps in the first build) | top_cts_5, runs/top_cts_plan.rst |
| port registers across the levels | (own figure, 30 ps from the common mean) | lane registers within 59.6 ps and response registers within 74.5 ps of their common mean at WC (miss) | `make targets` on the top's tree (targets_2) |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | tile, third build: VDD 0.65%, VSS 0.55%, 49.95 mW on the workload (0.38% and 0.42% in the second build, before the rails' cuts were spaced to 0.54 um). Top as built: VDD 8.61% at u_tile_2, VSS 7.11% at u_tile_3 (miss), 236.4 mW. Top with the new grid on a copy of the routed top, not routed again (estimate): VDD 1.02%, VSS 1.20% | signoff_tile_6, signoff_top_6, top_grid_1 (runs/top_grid_1.rst) |
| ECO for the kit's late release | no banned cell, 90% of cells in place, every target met | not run on a signed-off database. The tile's ECO stage (`make late-eco-tile`), its own checks with their bad-input cases and its sign-off configuration (signoff/lpm_tile_eco.toml) are written and were tried on a copy of the third build with banned cells seeded (late_eco_trial_1). The late kit's run-time copy is built (`make late-kit`); on the late rules, setup falls by 31 ps at each level (tile -34.5 ps, top -116.0 ps); banned instances: tile 0, top 69 SLVT scan flops put there by a repair's Vt swap, which the flow now undoes after every repair | late_kit_1, late_kit_count_1, late_margin_tile_1, late_margin_top_1 (runs/late_kit_margin.rst) |
| sign-off | SIGNOFF PASS at every level | not signed off. Tile, third build before its repair stage (the fourth build's database is the same): SIGNOFF FAIL, 25 checks pass (routing, DRC, LVS, equiv, rtl, bench, gatesim, coverage, mutants, power, IR and the rest); fails on hold (scan_en in shift, and 0.9 ps in func) and clock slew; the two pending rows nothing failed under are removed. Top, second build: SIGNOFF FAIL in its first whole run; gatesim has since passed (signoff_top_8) | signoff_tile_6, signoff_top_3; runs/top_signoff_1.rst |

`QUEUE_DEPTH` is 8, the depth whose tile comes nearest 22,000 cells (10,893 at 2, 14,823 at 4, 22,390 at 8; runs/tile_synthesis_depth.rst). The cycle model set 8 lookup contexts per lane group (doc/model.rst). The top's 50,190 cells are 2.8 times the first estimate of 18,000; the specification's size section gives the count by unit and the reason, and plans the top at 50,000.

## Status

Closed:

- the specification, interface, design review (R1 to R16), outline and integration notes in doc/, and the reference models (`make model`);
- the whole RTL, frozen, and the self-checking bench with twelve runs, which pass on the RTL, and the tile's own bench on the tile's ports (`tb/lpm_tile_tb.sv`, four runs); coverage is 99.2% of lines and 98.9% of branches at the top and 100% of both in the tile; the mutant check catches 27 of 30 and 17 of 20 at the top (mutants_top_2) and 30 of 30 and 20 of 20 in the tile, and the six top survivors are listed in doc/design_review.rst with the reason each cannot be seen at the top's ports;
- the tile to GDS from an empty build folder in 1 h 50 min on 8 threads, repeating the third build figure for figure (tile_build_4), and a whole `signoff run` on that database before its repair stage (signoff_tile_6): routing, DRC and LVS clean, setup met at +17.4 ps, IR drop 0.65% and 0.55%, power 49.95 mW;
- the top's second build to GDS with the repaired tile merged (top_final_2, top_gds_3) and its first whole `signoff run` (signoff_top_3), and its gate-level simulation with the tile's queue check waiting for the first reset (signoff_top_8);
- the top's placement with the search's 786 arbiter, lane and response registers held in the middle of the top cell during global placement, a slew limit on the tile pins so that repair buffers the long nets into the tiles, and a second repair pass after the flops go back to LVT (runs/top_place_seed.rst; top_place_8);
- the own checks: four-state reset simulation, the scan flush (24 chains of the routed top, scan_shift_top_3), channel track loads, floorplan and placement checks, the targets check, the flat timing script and the repair stage's reading of its own report, each seen to fail on a bad input in tests/cases/;
- the outline, fixed at RTL freeze in both flows, which stop when the outline they compute differs from it;
- the late kit's run-time copy (`make late-kit`, its bad-input case in tests/cases/late_kit_bad) and the frozen design's measured cost on it (runs/late_kit_margin.rst).

Open, each with its figure in signoff/pending or above:

- The tile's repair stage. On the fourth build its detailed route stalled at 323 violations (M1 and M2 spacing), then read 3,379 after its first iteration with the cell padding set; the third attempt also routes again the nets of each changed cell's neighbours (runs/tile_eco_4.rst). Its first three iterations read 11,608, 927 and 635 violations, 103 of them M1 spacing that stayed the same from the second iteration on, and the route was stopped (tile_eco_6). The stage has not finished on this build, so signoff_tile_6's hold misses (-0.9 ps in func, -38.1 ps in shift from scan_en) and its clock slew (97.3 ps at TT) stand, and the tile's views and the top's tree wait for it. The cause of the M1 violations is not found yet.
- The top is to be built through its tree and route on the tile's final views. A tree-stage trial on the latest placement with the tile's view after its tree (367.7 ps insertion against the routed tile's 288.8 ps), not kept, read a register mean of 634.0 ps at WC, setup -110.1 ps after repair on the tile scan outputs to the south edge, and a hold repair that stopped improving at -49.95 ps on the ingress slots' scan inputs after 2,251 buffers (top_cts_trial_4). Until the top is routed again, signoff_top_3's misses stand: setup -85.9 ps on 531 endpoints, hold -4.4 ps, slew on 733 pins and capacitance on 35, clock slew 234.0 ps at TT, the LVS short and the macro check from routing on an older tile view, the RTL comparison (runs/top_rtl_check.rst), IR drop 8.61% and 7.11% (1.02% and 1.20% estimated with the new grid, top_grid_1), and DRC with no verdict.
- The top's shift mode misses setup on scan_en's paths into the reg_clk chain by 565.45 ps (handoff_top_1). The 1 ns bound between the clocks counts from clk's edge at the source while scan_en's budget counts from the clk registers' mean arrival, so no layout meets it. Timing that branch against reg_clk fails sign-off's constrained check (top_early_3). A reg_clk register that retimes scan_en for that chain is left to try.
- Flat timing fails (flat_timing_2), and the port registers of both levels lie 59.6 and 74.5 ps from their common mean against 30 ps (targets_2). Both wait for the top's next tree.
- The ECO for the kit's late release has not run on a signed-off database, and the top's ECO stage and its sign-off configuration are not written. The hand-off views are built by `make handoff` and were checked on the second build (handoff_tile_1, handoff_top_1).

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
| `make top-synth-units tile-synth-units` | cells by unit, from each level's synthesis with its hierarchy kept |
| `make handoff`, `make handoff-cases` | the hand-off views of both levels in build/handoff, each SDC read back alone; the check's bad-input cases |

The documents are in doc/, starting with doc/index.rst. runs/ holds the table of runs (runs/runs.csv), sign-off's figures (runs/signoff.csv) and a record of each run that decided something.

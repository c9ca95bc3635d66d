# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level (`lpm_top`) with four copies of one hardened tile (`lpm_tile`).

![Placed lpm_top: tiles and SRAM macros grey, flops blue, other cells green](doc/img/lpm_top_place.png)

The picture is the placed top level, drawn from its DEF by flow/lpm_tile/picture.py. The northeast notch is empty, the tiles sit northwest, north, southwest and at the east end of the arm, and the four next-hop macros stand on the south edge. No level is routed yet.

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Placed figures use ideal clocks and placement parasitics, with scan flops, clock gates, the 10% derate on the SRAMs' typical-only view and 30 ps of setup uncertainty. They are estimates until the levels are routed and extracted.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock `clk`, tile | 1.0 GHz | placed, setup WNS +76.7 ps, TNS 0 | `make ci` (tile-place), runs/tile_place.rst | 1d552f6 |
| core clock `clk`, top | 1.0 GHz | placed, setup WNS -8.5 ps, TNS -28.6 ps | `make top-place`, runs/top_place.rst | d2d9b5b |
| register-port clock `reg_clk` | 250 MHz, asynchronous | constrained at 4.0 ns, in the top's placed WNS | as above | d2d9b5b |
| scan shift | 100 MHz | constrained in both `shift` SDCs; not timed beyond `signoff --early` | `make ci` (tile-early, top-view-early) | 1d552f6 |
| setup and hold uncertainty | 30 ps and 8 ps | set in every SDC; the early sdc check passes | `make ci` | 1d552f6 |
| key input and result output delay | 400 ps and 500 ps | set against the mean clock arrival; slack not judged before routing | `make ci` (top-view-early) | 1d552f6 |
| register-port delay, each way | 1.8 ns | as above | `make ci` | 1d552f6 |
| throughput | at most 2.0 cycles per lookup | 1.651 | bench `+test=workload` in `make ci` | 1d552f6 |
| latency without contention | at most 55 cycles | 54 | bench `+test=latency` in `make ci` | 1d552f6 |
| standard cells at synthesis | about 106,000 (4 x 22,000 + 18,000) | 139,637 (4 x 22,390 + 50,077) | `make ci` (tile-place, top-synth) | 1d552f6 |
| SLVT cells | at most 25% | tile 0%, top 0.7% at placement | as the clock rows | 1d552f6, d2d9b5b |
| tile starting utilization | 54% | 54.0% | `make ci` (tile-check) | 1d552f6 |
| channels between tiles | at most 12 um | 11.976 um west, 11.964 um north | `make top-floorplan` | 1d552f6 |
| channel track load (design review R5) | at most 60% | west 43.2%, north 66.2% (miss), east strip 50.5% | `scripts/channel_tracks.py` | 1d552f6 |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | not measured | | |
| ECO for the kit's late release | no banned cell, 90% of cells in place | not started | | |
| sign-off | SIGNOFF PASS at every level | not run: no routed database | | |

`QUEUE_DEPTH` is 8, the depth whose tile comes nearest 22,000 cells (10,893 at 2, 14,823 at 4, 22,390 at 8; runs/tile_synthesis_depth.rst). The cycle model set 8 lookup contexts per lane group (doc/model.rst). The top's 50,077 cells are well above the planned 18,000, and the specification's size section gives the reason.

## Status

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table (doc/design_review.rst), the reference models (`make model`), the whole RTL at full size, the self-checking bench with its ten runs, mutants (top level 27 of 30 caught over all modules and 15 of 20 in control logic; tile level 28 of 30 and 14 of 20), constraints by mode, both levels through placement at 1.0 GHz, the four-state and scan-shift checks, and CI.

Open, each with its figure in signoff/pending or above:

- The tile's detailed routing did not converge (18,373 violations after its first pass, runs/tile_route_attempt.rst), so no level is routed, no GDS or hand-off view exists and `signoff run` has not been run whole. The design is not signed off.
- The top's clock tree is not yet the planned one (tile clock pins early by the tile's insertion delay).
- The north channel's track load is 66.2% against 60% (R5).
- The locked size limits are twice the planned cell counts (signoff/pending, `locked_cells`).
- Eight mutants survive at the top level and eight at the tile level; doc/design_review.rst lists the top level's, and each still wants a better test.
- IR drop, the ECO and `make signoff` are not done.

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
| `make ci` | the test command of every landing, called by `.ci/run`: sign-off's lock, design, bench and mutant checks on both levels, the tile through placement, the early sign-off checks, and the floorplan checks |
| `make model` | the functional and cycle models, checked against their bars |
| `make tile-place`, `make top-place` | each level through placement; every stage restarts from the previous stage's database when its inputs' content has changed |
| `make four-state scan-shift-tile` | the four-state reset simulation and the scan flush of the tile's chains |

The documents are in doc/, starting with doc/index.rst. runs/ holds the table of runs (runs/runs.csv) and a record of each run that decided something.

# Nausori-LPM

Nausori-LPM is the switch's route lookup engine. It finds the longest matching prefix of a 12-bit VRF and the upper 64 bits of an IPv4 or IPv6 address by a binary search over prefix lengths, with one cuckoo hash table per length held in 36 SRAM macros. Keys and results are tagged and travel on valid/ready ports, and software loads the tables through a register port on its own clock. The block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a top level with four copies of one hardened tile.

*The layout picture (doc/img/lpm_top.png) is added with the first routed top level.*

## Targets

Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock `clk` | 1.0 GHz | not yet measured | | |
| register-port clock `reg_clk` | 250 MHz, asynchronous | not yet measured | | |
| scan shift | 100 MHz | not yet measured | | |
| setup and hold uncertainty | 30 ps and 8 ps | not yet measured | | |
| key input delay | 400 ps | not yet measured | | |
| result output delay | 500 ps | not yet measured | | |
| register-port delay, each way | 1.8 ns | not yet measured | | |
| throughput | at most 2.0 cycles per lookup | not yet measured | | |
| latency without contention | at most 55 cycles | not yet measured | | |
| standard cells | about 106,000 (4 x 22,000 + 18,000) | not yet measured | | |
| SLVT cells | at most 25% | not yet measured | | |
| tile starting utilization | 54% | not yet measured | | |
| channels between tiles | at most 12 um | not yet measured | | |
| static IR drop per rail | 3% (1.0% tile, 2.0% top) | not yet measured | | |
| ECO for the kit's late release | no banned cell, 90% of cells in place | not yet measured | | |
| sign-off | SIGNOFF PASS at every level | not yet measured | | |

## Tools

The project builds from its own checkout with the installed tools:

- the `signoff` command,
- OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 kit,
- Yosys,
- Verilator,
- Icarus Verilog,
- KLayout.

## Use

`make ci` runs the checks of every landing, and `.ci/run` calls it. `make model` runs the reference models, and `make signoff` rebuilds every level to GDS and runs sign-off. The documents are in doc/ and start with the *Nausori-LPM specification*.

## Status

The specification, the interface and the design review are written. The RTL, testbench, models and flows are being written, and no figure in the table has been measured yet. The `make signoff` target and the hand-off views are not in place yet, and the design is not signed off.

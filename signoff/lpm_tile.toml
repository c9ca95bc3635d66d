include = "signoff/lpm_tile.limits.toml"
design = "designs/lpm_tile.json"

[vars]
tile_results = "build/lpm_tile/results/asap7/lpm_tile/base"
tile_final = "build/lpm_tile/results/asap7/lpm_tile/eco"

[files]
synth = "$tile_results/1_2_yosys.v"
odb = "$tile_final/6_final.odb"
gds = "$tile_final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The flops become scan flops and the chains are stitched after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets. Every tile port is registered on both sides, and cycles 2 and 5
# of the probe loop carry only wire between the top's registers and the tile's.
# The top takes 600 ps of each, for its clock-to-output, the run of up to about
# 450 um to the far tile and its setup. The tile keeps 400 ps for a buffer from
# the pin to its input register, or for a response register's clock-to-output
# and the wire from its bank across the tile to the pin.

# Probe lanes, cycle 2
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

# Bank responses, cycle 5
[[timing.port]]
name = ["resp_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# The configuration port and the reset come from registers in the top's core
# domain and are split like the lanes.
[[timing.port]]
name = ["cfg_valid", "cfg_op*", "cfg_bank*", "cfg_row*", "cfg_way", "cfg_word*", "cfg_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_ack", "cfg_busy", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# The chain ends are timed at the functional clock as well. scan_en is held
# low in this mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# In shift, half the 10 ns period is left to the outside at every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The top's drivers and wires, as at its own ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The tile's own bench drives what the top never sends: operations and probes
# that arrive during a sweep, and entry operations that wait for a bank.
[[extra_bench]]
top = "lpm_tile_tb"
files = ["tb/lpm_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=sweep +seed=3", "+test=sweep +seed=4"]

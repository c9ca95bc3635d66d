include = "signoff/lpm_tile.limits.toml"
design = "designs/lpm_tile.json"

[vars]
tile_results = "build/lpm_tile/results/asap7/lpm_tile/base"
tile_frozen = "build/lpm_tile/results/asap7/lpm_tile/eco"
tile_late = "build/lpm_tile/results/asap7/lpm_tile/late"
late_kit = "build/late_kit/asap7"

# The ECO changes no function, so the frozen tile's netlist stays the
# reference for equivalence.
[files]
synth = "$tile_results/1_2_yosys.v"
odb = "$tile_late/6_final.odb"
gds = "$tile_late/6_final.gds"

[frozen]
start = "$tile_frozen/6_final.odb"
keep = ["ports", "pins", "outline", "logic"]
reason = "the kit's late release lands by ECO on the signed-off tile, which swaps banned cells for allowed ones of the same function and repairs timing, and may move no port or outline"

# The kit's late release, as make late-kit writes it
[platform]
lef = ["$late_kit/lef/asap7_tech_1x_201209.lef", "$late_kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$late_kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$late_kit/gds/asap7sc7p5t_28_L_220121a.gds", "$late_kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"]

[[corner]]
name = "TT"
role = "typical"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*"]

[[corner]]
name = "FF"
role = "fast"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*"]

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

# Port budgets, as for the frozen tile
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_valid", "cfg_op*", "cfg_bank*", "cfg_row*", "cfg_way", "cfg_word*", "cfg_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_ack", "cfg_busy", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[extra_bench]]
top = "lpm_tile_tb"
files = ["tb/lpm_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=sweep +seed=3", "+test=sweep +seed=4"]

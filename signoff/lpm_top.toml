include = "signoff/lpm_top.limits.toml"
design = "design.json"

[vars]
top_results = "build/lpm_top/results/asap7/lpm_top/base"
tile_views = "build/lpm_top/tile_view"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

# Port budgets that the specification leaves to us. Scan ports take the
# budgets of their domain's functional ports, chain 23 that of the register
# port. The scan enable comes from a register of the chip's test controller
# and leaves the whole cycle to its tree. In shift, every port keeps at least
# the functional budgets.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in[23]"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_out[23]"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lpm_tile"
lef = "$tile_views/lpm_tile.lef"
gds = "$tile_views/lpm_tile.gds"
lib = { slow = "$tile_views/lpm_tile_slow.lib", typical = "$tile_views/lpm_tile_typ.lib", fast = "$tile_views/lpm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the flow after placement"

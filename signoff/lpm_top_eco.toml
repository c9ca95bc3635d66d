include = "signoff/lpm_top.limits.toml"
design = "design.json"

[vars]
top_results = "build/lpm_top/results/asap7/lpm_top/base"
top_frozen = "build/lpm_top/results/asap7/lpm_top/eco"
top_late = "build/lpm_top/results/asap7/lpm_top/late"
tile_views = "build/lpm_top/tile_view_late"
late_kit = "build/late_kit/asap7"

# The ECO changes no function, so the frozen top's netlist stays the
# reference for equivalence.
[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_late/6_final.odb"
gds = "$top_late/6_final.gds"

[frozen]
start = "$top_frozen/6_final.odb"
keep = ["ports", "pins", "outline", "logic"]
reason = "the kit's late release lands by ECO on the signed-off top, which swaps banned cells for allowed ones of the same function, takes the late tile's views and repairs timing, and may move no port or outline"

# The kit's late release, as make late-kit writes it. The RVT buffers are
# read only for the ports' driver.
[platform]
lef = ["$late_kit/lef/asap7_tech_1x_201209.lef", "$late_kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$late_kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$late_kit/gds/asap7sc7p5t_28_L_220121a.gds", "$late_kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*"]

[[corner]]
name = "TT"
role = "typical"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib*"]

[[corner]]
name = "FF"
role = "fast"
rcx = "$late_kit/rcx_patterns.rules"
lib = ["$late_kit/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*", "$late_kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*.lib*"]

# The bench's workload run drives reg_clk at 1.3 ns, faster than the 4 ns
# that func signs off. Power and IR read the same workload with reg_clk at
# the bench's default of 4 ns.
[power]
workload = "+test=workload"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

# Port budgets that the specification leaves to us. Scan ports take the
# budgets of their domain's functional ports, chain 23 that of the register
# port. The scan enable comes from a register of the chip's test controller
# in the core domain and takes the key inputs' budget; shift times its tree.
# In shift, every port keeps at least the functional budgets.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.4]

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

# Register port to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_host.command_request"]
reason = "Command request level, held until the acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_regs_host.command_operation", "u_regs_host.command_tile", "u_regs_host.command_bank", "u_regs_host.command_row", "u_regs_host.command_way", "u_regs_host.g_stage[*].stage"]
reason = "Command fields and staging words stay unchanged while the request is high. The core takes them only on the synchronized request."

# Core to register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core.command_acknowledge", "u_regs_core.core_busy", "u_regs_core.core_sweeping"]
reason = "Acknowledge, busy and sweep levels of the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.read_data"]
reason = "The core writes the read words only while its busy level is high, and the register port reads them only while the synchronized busy level is low."

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "Core reset pin, asynchronous at the pin. Its synchronizer has no asynchronous clear, so assertion and release both take two clk edges."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stages"]
reason = "Register-port reset pin, asynchronous at the pin. Its synchronizer has no asynchronous clear, so assertion and release both take two reg_clk edges."

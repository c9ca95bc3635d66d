include = "signoff/lpm_top.limits.toml"
design = "design.json"

[vars]
top_results = "build/lpm_top/results/asap7/lpm_top/base"
top_final = "build/lpm_top/results/asap7/lpm_top/eco"
tile_views = "build/lpm_top/tile_view"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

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

# The arbiter's fill state is a Verilog array of 16 words of 8 bits
# (rtl/lpm_arbiter.v). Synthesis names its 128 registers as two words of 64
# bits, fill[0][0:63] and fill[1][0:63], so that no name pairs with the
# RTL's fill[0:15][0:7] (signoff_top_12).
[[retimed]]
registers = ["u_search.u_arbiter.fill*"]
reason = "synthesis renames the arbiter's array of 16 fill words of 8 bits as two words of 64 bits"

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

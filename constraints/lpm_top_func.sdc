# lpm_top functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The next-hop SRAM has only a typical view, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
# Sign-off holds scan_en low in this mode and times it in shift, at the
# tester's 100 MHz. The flow leaves it free, so that placement and repair see
# the shift paths and fix their hold, and it repairs the hold of scan_en's
# own paths, which shift also checks. The setup of its paths is left to
# shift. Into the reg_clk registers they are a crossing from clk, whose 1 ns
# bound counts from clk's edge at the source while scan_en's delay counts
# from the registers' mean arrival, about 600 ps later once the tree is
# built. Repair cannot meet that and stopped on a clock gate's enable, so
# that tree is built short by flow/lpm_top/scan_enable_host.tcl instead.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tiles' timing views carry no slew limit on their pins, so repair left
# long nets into the tiles unbuffered (1444 ps at u_tile_2/scan_in[1] after
# placement). The kit's own 320 ps limit is set on the whole design.
set_max_transition 320 [current_design]

# Key and result ports
set core_edge [at_mean_arrival clk]
set key_inputs [get_ports {key_valid key_tag* key_vrf* key_addr* res_ready}]
set result_outputs [get_ports {key_ready res_valid res_tag* res_hit res_len* res_nexthop*}]
set_input_delay {*}$core_edge -max 400 $key_inputs
set_input_delay {*}$core_edge -min 0 $key_inputs
set_output_delay {*}$core_edge -max 500 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Register port
set host_edge [at_mean_arrival reg_clk]
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$host_edge -max 1800 $host_inputs
set_input_delay {*}$host_edge -min 0 $host_inputs
set_output_delay {*}$host_edge -max 1800 $host_outputs
set_output_delay {*}$host_edge -min 0 $host_outputs

# Scan ports
# Chain 23 holds the reg_clk registers and every other chain the clk registers.
# The scan enable comes from a register of the chip's test controller in the
# core domain, with the key inputs' budget.
set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$host_edge -max 1800 [get_ports {scan_in[23]}]
set_input_delay {*}$host_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$host_edge -max 1800 [get_ports {scan_out[23]}]
set_output_delay {*}$host_edge -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# Both resets are asserted asynchronously at the pins and only reach the
# first stages of their reset synchronizers. The bound keeps the assertion
# within a core cycle, and the removal check is cut because release is
# resynchronized inside.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The two clocks are asynchronous. Every path between them goes through a
# two-stage synchronizer or is held stable by a synchronized handshake, so
# each is bounded to one core period for setup and left out of hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# lpm_top scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The next-hop SRAM has only a typical view, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
# scan_en is left free, so that the shift cycle, the capture cycle and the
# scan enable's tree are all timed at the tester's 100 MHz.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Paths between clk and reg_clk
# In shift the tester drives both clocks from its one 100 MHz timing
# generator, rising edges together (doc/integration.rst, section "Test"),
# so paths between the domains are timed for setup at the shift period, as
# the scan enable's tree into the reg_clk chain must be. The 1 ns bound of
# the functional crossings would count the clk registers' mean arrival in
# scan_en's budget and no layout could meet it (runs/top_eco_3.rst). Their
# hold is left out: the chains never cross between the domains, and the
# test program pulses one domain at a time in a capture cycle, so no edge
# of one clock captures data that the other launched in the same cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

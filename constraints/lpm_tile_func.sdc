# lpm_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have only a typical view, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# Sign-off holds scan_en low in this mode, and times shift in its own. The
# flow leaves it free, so that repair buffers its tree and also sees the
# shift paths' hold. scan_en's own setup belongs to shift, at 100 MHz, so the
# flow cuts it here. Its hold is the same at any period, and the flow times
# it with the shift mode's minimum input delay (below): with the whole cut,
# no stage repaired it, and sign-off read -38.1 ps at SS on 11 SE pins in
# shift (signoff_tile_6).
set flow_scan_en [expr {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(TILE_ABSTRACT)]}]
if {$flow_scan_en} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# The abstract is written without the clock's driver, which the timing model would add to every arc.
if {![info exists ::env(TILE_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Probe lanes, wire-only cycle from the lane registers
set_input_delay {*}$outside -max 600 [get_ports {probe_*}]
set_input_delay {*}$outside -min 0 [get_ports {probe_*}]

# Bank responses, wire-only cycle to the response registers
set_output_delay {*}$outside -max 600 [get_ports {resp_*}]
set_output_delay {*}$outside -min 0 [get_ports {resp_*}]

# Configuration port and reset
set_input_delay {*}$outside -max 600 [get_ports {cfg_valid cfg_op* cfg_bank* cfg_row* cfg_way cfg_word* cfg_wdata* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_op* cfg_bank* cfg_row* cfg_way cfg_word* cfg_wdata* rst_n}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_ack cfg_busy cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_busy cfg_rdata*}]

# scan_en in the flow, as shift holds it (section Scan enable above)
if {$flow_scan_en} {
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Scan ports, as the chains run in capture
set_input_delay {*}$outside -max 600 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Repair of the routed tile on its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The committed constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# Edits inside an incremental global route, so that only the nets they
# touch are routed again
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 4
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_eco.odb

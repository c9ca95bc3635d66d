# SPEF of the top's global-route estimate, with the flow's layer RC
# (flow/lpm_top/layer_rc.tcl), from its global-route database. The targets
# script reads a SPEF named after the database beside it, so the targets of
# the port registers can be read on the estimate that the route stage
# repaired on, and set against those of the extraction (make top-grt-targets).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {GRT_ODB GRT_SDC GRT_SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "grt_estimate_spef: $name is not set"
    }
}
read_db $::env(GRT_ODB)
read_sdc $::env(GRT_SDC)
source $::env(SET_RC_TCL)
source flow/lpm_top/layer_rc.tcl
# The guides that the database keeps are loaded by an empty incremental round.
global_route -start_incremental
global_route -end_incremental
# One SPEF per corner is written, named after the given file.
estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF_OUT)

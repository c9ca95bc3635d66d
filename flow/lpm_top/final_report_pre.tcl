# Before the final report (PRE_FINAL_REPORT_TCL of flow/lpm_top/final.mk)

# M8 and M9 resistances for the report's drop analysis
source flow/lpm_top/final_report_rc.tcl

# Clock drivers released
# The tree stage holds every clock buffer (dont_touch, flow/lpm_top/cts_timing.tcl)
# so that repair keeps the tree's balance, and global_connect skips held
# instances (ODB-0383). The final report's global_connect, which writes the
# supply connections into 6_final.odb, therefore left 4,492 supply pins of
# clock buffers on no net, and sign-off's grid check failed on them
# (signoff_top_9). No repair follows this point, so the hold is taken off.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
    }
}
puts "final_report_pre: $released held instances released for global_connect"

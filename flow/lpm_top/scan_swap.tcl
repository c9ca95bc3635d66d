# Full scan of the top's own registers

source flow/common/scan.tcl

# The synchronizers' flops stay plain and off the chains.
set synchronizer_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_sync.* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend synchronizer_flops [$inst getName]
    }
}
utl::info FLW 960 "scan: [llength $synchronizer_flops] synchronizer flops kept plain"
scan_swap_flops scan_en $synchronizer_flops
scan_enable_clock_gates scan_en
source flow/lpm_top/scan_enable_host.tcl

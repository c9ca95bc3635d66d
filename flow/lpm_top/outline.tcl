# Die and core of lpm_top

source flow/lpm_top/geometry.tcl

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_margin_x $row_height [expr {$die_width - $core_margin_x}] [expr {$die_height - $row_height}]"
puts "lpm_top die [format %.3f $die_width] x [format %.3f $die_height] um from tile [format %.3f $tile_width] x [format %.3f $tile_height] um"

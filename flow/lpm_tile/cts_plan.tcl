# Clock tree plan of the tile, read before the tree is built
#
# Clock wires: the platform estimates clock wires at 51 ohm/um, while the
# tree is routed on the upper layers at about 19 (M5), so the builder and
# every later estimate take M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder puts the eight SRAMs on a macro tree of its own and balanced it
# against the registers with a chain of eight delay buffers (about 200 ps)
# ahead of the register tree (runs/signoff_tile_1.rst). Their clock pins
# leave the clk net here, so that the builder sees registers and clock gates
# alone; the hook after the tree (cts_timing.tcl) hangs each SRAM on a leaf
# of its own, fed from the register leaf nearest to it.
set ::cts_plan_ram_pins {}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend ::cts_plan_ram_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "cts_plan: [llength $::cts_plan_ram_pins] SRAM clock pins taken off [$clock_net getName]"
if {[llength $::cts_plan_ram_pins] != 8} {
    error "cts_plan: expected 8 SRAM clock pins on [$clock_net getName], found [llength $::cts_plan_ram_pins]"
}

# Tile instances in the top's netlist

# The tiles are black boxes here and stand in the netlist as the hardened
# macro, which takes no parameters. Gate-level readers reject a parameter
# on a macro instance, so every one that the RTL gives is dropped and logged.
set tile_text [tee -q -s result.string dump t:lpm_tile]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $tile_text] {
    dict set dropped $name 1
}
if {[info exists dropped]} {
    foreach name [dict keys $dropped] {
        puts "tile instances: dropping parameter $name"
        setparam -unset $name t:lpm_tile
    }
}

# ------------------------------------------------------------------
# decap_fill.tcl              Decap cells in the rows' free sites
# ------------------------------------------------------------------
# Sourced on a routed block ahead of metal fill. The plain filler cells
# hold about 21% Activ, and the kit asks for 35% of the die. Decap
# cells hold about 41% and draw Metal1 only on their own footprint, and
# no signal wire runs on Metal1, so they take the fillers' sites without
# a reroute.

set block [ord::get_db_block]

remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Supply check
set counts   {}
set floating 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master] } {
        continue
    }
    dict incr counts $master
    foreach term [$inst getITerms] {
        if { [[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] == "NULL" } {
            incr floating
        }
    }
}
dict for {master count} $counts {
    puts "FIGURE filler_cells_$master $count"
}
puts "FIGURE filler_supply_pins_open $floating"
if { $floating > 0 } {
    utl::error FLW 931 "$floating supply pins of decap or filler cells are left open"
}

# ------------------------------------------------------------------
# lvs_netlist.tcl             Timing and LVS netlists of a level
# ------------------------------------------------------------------
# Exits 2 when an input is missing.

foreach name {LVS_ODB LVS_EMPTY_CELLS} {
    if { ![file readable $env($name)] } {
        puts "LVS ERROR missing file $env($name)"
        exit 2
    }
}
read_db $env(LVS_ODB)
set block [ord::get_db_block]

# Masters without devices
set stream [open $env(LVS_EMPTY_CELLS)]
set listed [dict create]
foreach name [split [string trim [read $stream]] \n] {
    dict set listed $name 0
}
close $stream
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $listed $master] } {
        dict incr counts $master
    }
}
dict for {master count} $counts {
    puts "LVS LEFT OUT $master $count"
}
set removed [dict keys $counts]

# The flow's netlist leaves out every physical-only master. These keep
# the antenna diodes, whose pins the SPEF names.
write_verilog -remove_cells $removed $env(LVS_TIMING)
write_verilog -include_pwr_gnd -remove_cells $removed $env(LVS_VERILOG)
puts "LVS NETLISTS [$block getName]: [llength [$block getInsts]] instances in the database"

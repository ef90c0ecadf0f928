# ------------------------------------------------------------------
# ci_checks.tcl               Constraints, macros and supplies checked
# ------------------------------------------------------------------
# Loads a saved stage with both corners and the level's own SDC, so
# that a constraint matching nothing is reported again here. Each
# miss is printed as a CHECK FAIL line, which the make rule counts.

foreach corner $env(CORNERS) {
    define_corners {*}$env(CORNERS)
    break
}
foreach corner $env(CORNERS) {
    foreach lib $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $env(RESULTS_DIR)/$env(STAGE).odb
read_sdc $env(LEVEL_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if { [lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0 } {
        puts "CHECK FAIL macro $name is [$inst getPlacementStatus]"
    }
    if { [lsearch {R0 MX MY} [$inst getOrient]] < 0 } {
        puts "CHECK FAIL macro $name orientation [$inst getOrient]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
        puts "CHECK FAIL macro $name outside the core"
    }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
             [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
            puts "CHECK FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
            incr open_supply
            if { $open_supply <= 10 } {
                puts "CHECK FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net -floorplanning } result] || $result == 0 } {
        puts "CHECK FAIL supply grid of $net is not connected: $result"
    }
}

puts "CHECK DONE [llength $macros] macros, $open_supply open supply pins"

# ------------------------------------------------------------------
# report_timing.tcl           Slack, area and worst paths of a stage
# ------------------------------------------------------------------

define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    foreach lib $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $env(RESULTS_DIR)/$env(STAGE).odb
read_sdc $env(LEVEL_SDC)
source $env(PLATFORM_DIR)/setRC.tcl

# Placement estimates up to the tree, then global routes, then
# extraction once the design is routed. The timer takes extracted wires
# only through a SPEF.
switch -glob $env(STAGE) {
    3_* {
        estimate_parasitics -placement
    }
    4_* {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    5_1_* {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    default {
        set_propagated_clock [all_clocks]
        set spef $env(RESULTS_DIR)/$env(STAGE)_report.spef
        extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set cells 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
        continue
    }
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
        set macro_area [expr { $macro_area + $area }]
    } else {
        incr cells
        set cell_area [expr { $cell_area + $area }]
    }
}
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "FIGURE wns_ns %.3f"  [sta::worst_slack -max -corner slow]]
puts [format "FIGURE tns_ns %.3f"  [sta::total_negative_slack -max -corner slow]]
puts [format "FIGURE hold_ns %.3f" [sta::worst_slack -min -corner fast]]
puts [format "FIGURE slew_violations %d" [sta::max_slew_violation_count]]
puts [format "FIGURE cap_violations %d" [sta::max_capacitance_violation_count]]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE utilization %.3f" [expr { ($cell_area + $macro_area) / $core_area }]]

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 \
    -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -path_group clk -group_path_count 3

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
estimate_parasitics -placement

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
        continue
    }
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
puts [format "FIGURE wns_ns %.3f"  [sta::worst_slack -max -corner slow]]
puts [format "FIGURE tns_ns %.3f"  [sta::total_negative_slack -max -corner slow]]
puts [format "FIGURE hold_ns %.3f" [sta::worst_slack -min -corner fast]]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE area_um2 %.0f" $area]

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 \
    -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -path_group clk -group_path_count 3

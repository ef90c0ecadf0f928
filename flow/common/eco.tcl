# ------------------------------------------------------------------
# eco.tcl                     Repair of the routed database, rerouted
# ------------------------------------------------------------------
# Sourced by each level's eco.tcl after it sets hold_margin and,
# where the level needs one, after_repair (a script run once the
# repair has placed its cells). Reads the routed stage of the base run
# and writes the result as the first stage of the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The timer takes extracted wires only through a SPEF
proc extract_routed { path } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $path
    read_spef $path
}

proc eco_figures { label } {
    puts [format "FIGURE %s_wns_ns %.3f" $label [sta::worst_slack -max -corner slow]]
    puts [format "FIGURE %s_tns_ns %.3f" $label [sta::total_negative_slack -max -corner slow]]
    puts [format "FIGURE %s_hold_ns %.3f" $label [sta::worst_slack -min -corner fast]]
    puts [format "FIGURE %s_slew_violations %d" $label [sta::max_slew_violation_count]]
    puts [format "FIGURE %s_cap_violations %d" $label [sta::max_capacitance_violation_count]]
}

# Pins, places and cells of every signal net, to find the nets that
# the repair touched
proc net_signatures { block } {
    set signatures [dict create]
    foreach net [$block getNets] {
        if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------
extract_routed $::env(RESULTS_DIR)/6_0_eco_before.spef
eco_figures before

# A level may ask for slew and load repair with a margin, in percent,
# for misses that only sign-off's extraction shows, and for hold repair
# wherever hold slack is below a floor of its own.
if { ![info exists design_margin] } {
    set design_margin 0
}
if { ![info exists hold_floor] } {
    set hold_floor 0.0
}

# ------------------------------------------------------------------
# Repair and reroute
# ------------------------------------------------------------------
# Only the repairs that a miss calls for are run: a setup repair on a
# met design resizes cells for area and can break capacitance limits.
# A rerouted net can come back longer than its estimate, so the round
# is repeated, at most three times, while the routed wires still miss.
for { set round 0 } { $round < 3 } { incr round } {
    set setup_miss  [expr { [sta::worst_slack -max -corner slow] < 0.0 }]
    set hold_miss   [expr { [sta::worst_slack -min -corner fast] < $hold_floor }]
    set design_miss [expr { [sta::max_slew_violation_count] > 0 ||
                            [sta::max_capacitance_violation_count] > 0 ||
                            ($round == 0 && $design_margin > 0) }]
    if { !($setup_miss || $hold_miss || $design_miss) } {
        break
    }
    utl::info FLW 942 "ECO round $round"
    set before [net_signatures $block]

    remove_fillers
    global_route -start_incremental

    if { $design_miss } {
        repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
    }
    if { $setup_miss } {
        repair_timing -setup -setup_margin 0.0 -verbose
    }
    if { $hold_miss } {
        repair_timing -hold -hold_margin $hold_margin -verbose

        # Delay cells in front of the SRAMs can break their 0.6 ns
        # input slew limit
        repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
    }
    if { [info exists after_repair] } {
        source $after_repair
    }
    detailed_placement

    # Wires of nets whose pins changed or moved are taken up, so that
    # the router lays them again from the new global routes.
    set touched 0
    dict for {name pins} [net_signatures $block] {
        if { [dict exists $before $name] && [dict get $before $name] == $pins } {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if { $wire != "NULL" } {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    utl::info FLW 941 "ECO: $touched nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 0

    # Rerouted long nets can break antenna rules again
    for { set antenna_round 0 } { $antenna_round < 3 && [check_antennas] } { incr antenna_round } {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 0
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_routed $::env(RESULTS_DIR)/6_0_eco_after.spef
}
eco_figures after

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

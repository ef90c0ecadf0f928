# ------------------------------------------------------------------
# handoff_sdc.tcl             Hand-off SDC with its clock reference resolved
# ------------------------------------------------------------------

set design $env(DESIGN_NAME)
set mode   $env(HANDOFF_MODE)
set source_sdc $env(HANDOFF_SDC)
set out $env(HANDOFF_OUT)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $env(HANDOFF_ODB)
read_spef $env(HANDOFF_SPEF)

# The project's SDC finds the register nearest the mean clock arrival
# only on a built tree with the clock propagated, and names it as the
# reference pin of every port delay.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Constraints as the timer holds them
# ------------------------------------------------------------------
set written $out.written
write_sdc $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
if { [llength $references] == 0 } {
    puts "HANDOFF SDC FAIL $design $mode: no port delay has a reference pin"
    exit 1
}
if { [regexp {(^|\n)\s*source\s} $body] } {
    puts "HANDOFF SDC FAIL $design $mode: the written constraints still source a file"
    exit 1
}

# ------------------------------------------------------------------
# Figures for the head
# ------------------------------------------------------------------
set arrivals {}
foreach corner {slow fast} {
    lappend arrivals [format "%s %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
set slacks {}
foreach {side corner} {max slow max fast min slow min fast} {
    lappend slacks [format "%s %s %.4f" $side $corner [sta::worst_slack -$side -corner $corner]]
}

set stream [open $out w]
puts $stream "# ------------------------------------------------------------------"
puts $stream [format "# %-27s Hand-off constraints of %s, mode %s" [file tail $out] $design $mode]
puts $stream "# ------------------------------------------------------------------"
puts $stream "# Written by scripts/handoff_sdc.tcl from $source_sdc on the final"
puts $stream "# database of $design at commit $env(HANDOFF_COMMIT), with the routed clock tree"
puts $stream "# propagated over the level's SPEF. The project's SDC counts every port"
puts $stream "# budget from the mean clock arrival at this level's own registers. The"
puts $stream "# timer resolved that arrival to the clock pin of the register nearest"
puts $stream "# the mean at both corners, and write_sdc wrote each port delay with it"
puts $stream "# as -reference_pin. Read this file with the level's netlist, its SPEF"
puts $stream "# and a propagated clock. No other file is sourced."
puts $stream "#"
puts $stream "# mean clock arrival at the registers: [join $arrivals {, }]"
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    puts $stream "# reference pin: $pin"
}
puts $stream "# worst slack with the project's SDC: [join $slacks {, }]"
puts $stream ""
puts -nonewline $stream $body
close $stream
puts "HANDOFF SDC $design $mode: [join $arrivals {, }]; [join $slacks {, }]"

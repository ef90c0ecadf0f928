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
# Port references that every timer reads alike
# ------------------------------------------------------------------
# A driving cell named with the slow library stops a session that
# loads the fast corner alone, so the library name is dropped.
regsub -all -line {^set_driving_cell -library \S+ } $body {set_driving_cell } body

# OpenSTA takes the clock at an output delay's reference pin on the
# data's side (late for setup, early for hold), the layout tool as the
# capture clock. Each such delay becomes a zero-cycle data check against
# the pin, which both take as the capture clock, with the delay less one
# period as setup margin and one period less the delay as hold margin.
set output_delay {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -[a-z_]+)*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set lines {}
set outputs {}
foreach line [split $body \n] {
    if { ![string match {set_output_delay *-reference_pin *} $line] } {
        lappend lines $line
        continue
    }
    if { ![regexp $output_delay $line -> delay clock flags pin port] } {
        puts "HANDOFF SDC FAIL $design $mode: unread output delay: $line"
        exit 1
    }
    set period [get_property [get_clocks $clock] period]
    set from [expr { "-clock_fall" in $flags ? "-fall_from" : "-rise_from" }]
    set to [expr { "-rise" in $flags ? "-rise_to" : "-fall" in $flags ? "-fall_to" : "-to" }]
    set sides [expr { "-max" in $flags ? "setup" : "-min" in $flags ? "hold" : "setup hold" }]
    foreach side $sides {
        set margin [expr { $side == "setup" ? $delay - $period : $period - $delay }]
        lappend lines [format "set_data_check %s \[get_pins {%s}\] %s %s -%s -clock \[get_clocks {%s}\] %.4f" \
            $from $pin $to $port $side $clock $margin]
    }
    dict set outputs $port 1
}
set body [join $lines \n]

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
puts $stream "# the mean at both corners. Each input delay names that pin as its"
puts $stream "# -reference_pin. Each of the [dict size $outputs] outputs is held by a zero-cycle data"
puts $stream "# check against the pin in place of its output delay, with the delay"
puts $stream "# less one period as its setup margin and one period less the delay as"
puts $stream "# its hold margin, because OpenSTA reads an output delay's reference pin"
puts $stream "# on the data's side and the layout tool as the capture clock. Read this"
puts $stream "# file with the level's netlist, its SPEF and a propagated clock, in"
puts $stream "# OpenSTA with read_spef -corner for each corner of the session. No"
puts $stream "# other file is sourced."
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

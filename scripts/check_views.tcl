# ------------------------------------------------------------------
# check_views.tcl             Hand-off views read back in the timer
# ------------------------------------------------------------------
# Exits 1 on a view that can't be read or disagrees, 2 when the check
# itself can't run.

set part $env(VIEWS_PART)

proc fail { text } {
    puts "VIEWS FAIL $text"
    exit 1
}

proc need { path } {
    if { ![file readable $path] } {
        puts "VIEWS ERROR missing file $path"
        exit 2
    }
    return $path
}

proc read_view { command path args } {
    if { [catch { $command {*}$args [need $path] } message] } {
        fail "$path can't be read: $message"
    }
}

# ------------------------------------------------------------------
# A level's netlist under its hand-off SDC
# ------------------------------------------------------------------
# The netlist links against every LEF and Liberty view it instantiates,
# and the SDC must time it exactly as the project's own SDC timed the
# final database, whose slacks its head records.
proc check_netlist {} {
    global env
    set design $env(DESIGN_NAME)
    set sdc [need $env(VIEWS_SDC)]

    foreach lef $env(VIEWS_LEFS) {
        read_view read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $env([string toupper $corner]_LIB_FILES) {
            read_view read_liberty $lib -corner $corner
        }
    }
    read_view read_verilog $env(VIEWS_NETLIST)
    if { [catch { link_design $design } message] } {
        fail "$design does not link: $message"
    }
    read_view read_spef $env(VIEWS_SPEF)

    # Nothing outside the views may be read, so any file that the SDC
    # sources is refused.
    rename ::source ::views_source
    proc ::source { args } {
        error "sources [lindex $args end], which the views do not hold"
    }
    set status [catch { read_sdc $sdc } message]
    rename ::source ""
    rename ::views_source ::source
    if { $status } {
        fail "$sdc can't be read: $message"
    }

    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if { ![regexp {# worst slack with the project's SDC: ([^\n]+)} $text -> recorded] } {
        fail "$sdc has no slack figures in its head"
    }

    set worst 0.0
    foreach figure [split $recorded ,] {
        lassign $figure side corner value
        set slack [sta::worst_slack -$side -corner $corner]
        set worst [expr { max($worst, abs($slack - $value)) }]
        puts [format "VIEWS SLACK %s %s %s %s: %.4f, recorded %.4f" $design [file tail $sdc] $side $corner \
            $slack $value]
    }
    if { $worst > 0.001 } {
        fail [format "%s times %s %.4f ns away from the project's SDC" $sdc $design $worst]
    }
    puts "VIEWS PASS $design [file tail $sdc]"
}

# ------------------------------------------------------------------
# A block's abstract and timing view, placed three times
# ------------------------------------------------------------------
# The chip places three blocks, so a netlist with three instances is
# written from the abstract's pins and linked against the Liberty.
proc check_block {} {
    global env
    set cell   $env(VIEWS_CELL)
    set corner $env(VIEWS_CORNER)
    set lib    [need $env(VIEWS_LIB)]
    set corners {slow {1.08 125} typ {1.20 25} fast {1.32 -40}}

    read_view read_lef $env(VIEWS_TECH_LEF)
    read_view read_lef $env(VIEWS_LEF)
    read_view read_liberty $lib
    set master [[ord::get_db] findMaster $cell]
    if { $master == "NULL" } {
        fail "$env(VIEWS_LEF) holds no macro $cell"
    }

    set stream [open $lib]
    set text [read $stream 4000]
    close $stream
    if { ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage]
         || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature] } {
        fail "$lib gives no nominal voltage and temperature"
    }
    lassign [dict get $corners $corner] want_voltage want_temperature
    if { abs($voltage - $want_voltage) > 0.001 || abs($temperature - $want_temperature) > 0.1 } {
        fail "$lib is at $voltage V and $temperature C, not the $corner corner"
    }

    # Pins of both views
    set lef_pins [dict create]
    set supplies {}
    foreach term [$master getMTerms] {
        if { [$term getSigType] in {POWER GROUND} } {
            lappend supplies [$term getName]
        } else {
            dict set lef_pins [$term getName] [string tolower [$term getIoType]]
        }
    }
    set lib_pins [dict create]
    foreach pin [get_lib_pins */$cell/*] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $lef_pins {
        if { ![dict exists $lib_pins $name] } {
            fail "$cell pin $name of the abstract is missing from $lib"
        }
        if { [dict get $lib_pins $name] != $direction } {
            fail "$cell pin $name is $direction in the abstract and [dict get $lib_pins $name] in $lib"
        }
    }
    dict for {name direction} $lib_pins {
        if { ![dict exists $lef_pins $name] } {
            fail "$cell pin $name of $lib is missing from the abstract"
        }
    }

    # Three instances, every pin on a port of its own
    set widths [dict create]
    dict for {name direction} $lef_pins {
        if { [regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] } {
            set top [expr { [dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit }]
            dict set widths $bus [list $direction $top]
        } else {
            dict set widths $name [list $direction -1]
        }
    }
    set ports {}
    set declarations {}
    set instances {}
    foreach index {0 1 2} {
        set connections {}
        dict for {name shape} $widths {
            lassign $shape direction top
            set port "block${index}_$name"
            lappend ports $port
            set range [expr { $top >= 0 ? "\[$top:0\] " : "" }]
            lappend declarations "  $direction $range$port;"
            lappend connections ".$name\($port\)"
        }
        lappend instances "  $cell u_block$index ([join $connections {, }]);"
    }
    set netlist [file join $env(VIEWS_WORK) ${cell}_$corner.v]
    set stream [open $netlist w]
    puts $stream "module views_chip ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream [join $instances \n]
    puts $stream "endmodule"
    close $stream
    read_view read_verilog $netlist
    if { [catch { link_design views_chip } message] } {
        fail "three instances of $cell do not link: $message"
    }

    # Timing arcs through every instance
    set clocks [get_ports -quiet block*_clk]
    if { [llength $clocks] != 3 } {
        fail "$cell has no clk pin"
    }
    create_clock -name clk -period 7.5 $clocks
    set_input_delay 0 -clock clk [delete_from_list [all_inputs] $clocks]
    set_output_delay 0 -clock clk [all_outputs]
    foreach index {0 1 2} {
        set paths [find_timing_paths -through [get_pins u_block$index/*] -group_path_count 1]
        if { [llength $paths] == 0 } {
            fail "$lib times no path through u_block$index"
        }
    }
    puts [format "VIEWS PASS %s %s: %d signal pins, supplies %s, %.2f V %s C, three instances linked and timed" \
        $cell $corner [dict size $lef_pins] [lsort -unique $supplies] $voltage $temperature]
}

switch $part {
    netlist { check_netlist }
    block   { check_block }
    default {
        puts "VIEWS ERROR unknown part $part"
        exit 2
    }
}

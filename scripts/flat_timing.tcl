# ------------------------------------------------------------------
# flat_timing.tcl             Slack across both levels, one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

proc worst_slack { paths } {
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if { $worst == {} || $slack < $worst } {
            set worst $slack
        }
    }
    if { $worst == {} } {
        return none
    }
    return [format %.4f $worst]
}

proc report_value { command pattern } {
    with_output_to_variable text $command
    if { ![regexp $pattern $text -> value] } {
        puts "FLAT ERROR unread report: $text"
        exit 2
    }
    return [format %.4f $value]
}

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------
set setup_worst [report_value {report_worst_slack -max -digits 4} {worst slack max (\S+)}]
set setup_total [report_value {report_tns -max -digits 4} {tns max (\S+)}]
set hold_worst  [report_value {report_worst_slack -min -digits 4} {worst slack min (\S+)}]

# ------------------------------------------------------------------
# Converter interface
# ------------------------------------------------------------------
set converter_pins [get_pins u_converter/sample_data*]
if { [llength $converter_pins] != 60 } {
    puts "FLAT ERROR expected 60 converter data pins, found [llength $converter_pins]"
    exit 2
}
set converter_setup [worst_slack [find_timing_paths -through $converter_pins -path_delay max]]
set converter_hold  [worst_slack [find_timing_paths -through $converter_pins -path_delay min]]

# ------------------------------------------------------------------
# Partition boundary
# ------------------------------------------------------------------
set boundary_pins {}
foreach instance $env(FLAT_PARTITIONS) {
    foreach pin [get_pins $instance/*] {
        if { [get_property $pin name] != "clk" } {
            lappend boundary_pins $pin
        }
    }
}
set boundary_setup [worst_slack [find_timing_paths -through $boundary_pins -path_delay max]]
set boundary_hold  [worst_slack [find_timing_paths -through $boundary_pins -path_delay min]]

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------
# Drivers whose nets have no load carry no wire, so extraction leaves
# them out. Only loaded nets count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
        continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        incr unannotated
    }
}

puts "FLAT RESULT setup_worst $setup_worst setup_total $setup_total hold_worst $hold_worst\
      converter_setup $converter_setup converter_hold $converter_hold\
      boundary_setup $boundary_setup boundary_hold $boundary_hold unannotated $unannotated"

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------
set report $env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
report_checks -through $converter_pins -path_delay min_max -format full_clock_expanded >> $report
report_checks -through $boundary_pins -path_delay min_max -format full_clock_expanded >> $report

# ------------------------------------------------------------------
# check_views_sta.tcl         Hand-off netlist timed in OpenSTA, one corner
# ------------------------------------------------------------------

proc error_exit { text } {
    puts "VIEWS TIMER ERROR $text"
    exit 2
}

proc need { path } {
    if { ![file readable $path] } {
        error_exit "missing file $path"
    }
    return $path
}

# A view that this timer can't read is a miss of the view, not of the
# check.
proc read_view { command path args } {
    if { [catch { $command {*}$args [need $path] } message] } {
        puts "VIEWS TIMER UNREAD $path: $message"
        exit 1
    }
}

foreach name {VIEWS_TOP VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
    if { ![info exists env($name)] || $env($name) == "" } {
        error_exit "$name is not set"
    }
}
set design $env(VIEWS_TOP)
set sdc [need $env(VIEWS_SDC)]

# ------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------
foreach lib $env(VIEWS_LIBS) {
    read_view read_liberty $lib
}
read_view read_verilog $env(VIEWS_NETLIST)
if { [catch { link_design $design } message] } {
    puts "VIEWS TIMER UNREAD $env(VIEWS_NETLIST): $design does not link: $message"
    exit 1
}
read_view read_spef $env(VIEWS_SPEF)

# Nothing outside the views may be read.
rename ::source ::views_source
proc ::source { args } {
    error "sources [lindex $args end], which the views do not hold"
}
set status [catch { read_sdc $sdc } message]
rename ::source ""
rename ::views_source ::source
if { $status } {
    puts "VIEWS TIMER UNREAD $sdc: $message"
    exit 1
}

# ------------------------------------------------------------------
# Slack and worst ends
# ------------------------------------------------------------------
if { [catch {
    foreach side {max min} {
        puts [format "VIEWS TIMER SLACK %s %.4f" $side [worst_slack -$side]]
    }
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach {line pin} [regexp -all -inline -line {^# reference pin: (\S+)$} $text] {
        puts "reference pin $pin"
        report_arrival -digits 4 [get_pins $pin]
    }
    foreach side {max min} {
        report_checks -path_delay $side -format end -group_path_count 3 -digits 4
    }
    report_checks -path_delay min -format full_clock -digits 4
} message] } {
    error_exit "timing failed: $message"
}

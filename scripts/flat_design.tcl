# ------------------------------------------------------------------
# flat_design.tcl             Both levels linked flat for timing
# ------------------------------------------------------------------
# Sourced by the flat timing and clock scripts. One corner is loaded
# in each session, so every library, latency and parasitic belongs
# to that corner alone.

proc need_file { path } {
    if { ![file readable $path] } {
        puts "FLAT ERROR missing $path"
        exit 2
    }
    return $path
}

set corner $env(FLAT_CORNER)

# ------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------
set first_lef 1
foreach lef $env(FLAT_LEFS) {
    if { $first_lef } {
        read_lef -tech -library [need_file $lef]
        set first_lef 0
    } else {
        read_lef -library [need_file $lef]
    }
}
foreach lib $env(FLAT_LIBS) {
    read_liberty [need_file $lib]
}

# ------------------------------------------------------------------
# Netlists, partition first
# ------------------------------------------------------------------
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design -hier $env(FLAT_TOP)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
read_spef [need_file $env(FLAT_TOP_SPEF)]
foreach instance $env(FLAT_PARTITIONS) {
    if { [llength [get_cells -quiet $instance]] == 0 } {
        puts "FLAT ERROR no partition instance $instance"
        exit 2
    }
    read_spef -path $instance [need_file $env(FLAT_PARTITION_SPEF)]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The port budgets count from the mean register latency only once
# the tree is built, so the flag is set before the SDC for a routed
# design and left clear for a placed one.
set ::clock_tree_built [expr { $env(FLAT_CLOCK_TREE) ? 1 : 0 }]
read_sdc [need_file $env(FLAT_SDC)]
if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
}

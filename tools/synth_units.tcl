# ------------------------------------------------------------------
# synth_units.tcl             Synthesis of one level, sized by unit
# ------------------------------------------------------------------
# Run as: gatesyn tools/synth_units.tcl, with the SYNTH_* variables of
# tools/flow.mk in the environment. Inputs and settings are those of
# synth.tcl.

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
# Every module stays, but logic is still optimised across the borders
# and only then sorted back into its modules, so the totals follow
# the flat build as closely as a kept hierarchy can.
set_keep_hierarchy -all -across

set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# ------------------------------------------------------------------
# Build and report
# ------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT)

write_netlist $out_dir/$top.v
report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/units.rpt
report_cell_usage -flat  > $out_dir/cells.rpt

# ------------------------------------------------------------------
# synth.tcl                   Synthesis of one level at the slow corner
# ------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of
# tools/flow.mk in the environment.

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# The standard cells come first because the first library sets the
# units; SRAM, converter and partition views follow.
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
set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# Registers pair by name with the RTL and keep their polarity, so
# that equivalence and the sign-off RTL check follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_design_area            > $out_dir/area.rpt

# ------------------------------------------------------------------
# abstract.tcl                Routed level as LEF and timing view
# ------------------------------------------------------------------
# One session for each corner: with several corners loaded, every
# view would take the slow corner's clock-to-output and hide hold at
# the top. The SDC has no driving cell on the clock port, which would
# otherwise be counted into every arc.

set corner $env(ABSTRACT_CORNER)
set design $env(DESIGN_NAME)

foreach lib $env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $env(ABSTRACT_ODB)

set ::clock_tree_built 1
read_sdc $env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set spef $env(ABSTRACT_DIR)/${design}_$corner.spef
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The model carries the tree's insertion delay, which the tree of the
# level above balances against, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $env(ABSTRACT_DIR)/${design}_$corner.lib

if { $corner == "slow" } {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/$design.lef
}

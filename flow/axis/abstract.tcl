# ------------------------------------------------------------------
# abstract.tcl                Placed partition as LEF and timing view
# ------------------------------------------------------------------
# One session for each corner: with several corners loaded, every
# view would take the slow corner's clock-to-output and hide hold at
# the top. The SDC has no driving cell on the clock port, which would
# otherwise be counted into every arc.

set corner $env(ABSTRACT_CORNER)
set suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $suffix cell_corner sram_corner

read_liberty $env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $env(SRAM_DIR)/lib/${macro}_${sram_corner}.lib
}
read_db $env(RESULTS_DIR)/3_place.odb
read_sdc $env(ABSTRACT_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name axis_$corner $env(ABSTRACT_DIR)/axis_$corner.lib

if { $corner == "slow" } {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/axis.lef
}

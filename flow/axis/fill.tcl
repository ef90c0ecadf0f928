# ------------------------------------------------------------------
# fill.tcl                    Metal fill of the routed partition
# ------------------------------------------------------------------
# A metal-only ECO on the final database: fill on Metal1 to TopMetal1,
# the partition's own layers. TopMetal2 above it belongs to the top's
# straps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FILL_ODB) $::env(FILL_SDC)

source flow/common/metal_fill.tcl

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

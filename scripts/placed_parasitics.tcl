# ------------------------------------------------------------------
# placed_parasitics.tcl       Placement estimate written as SPEF
# ------------------------------------------------------------------
# Stands in for extraction while a level is only placed, so that the
# flat scripts can run before routing.

define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
    foreach lib $env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $env(PLACED_ODB)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $env(PLACED_SPEF)

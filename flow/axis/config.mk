# ------------------------------------------------------------------
# config.mk                   Layout settings of the axis partition
# ------------------------------------------------------------------

export DESIGN_NAME     = axis
export DESIGN_NICKNAME = axis
SRAM_MACROS            = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

include flow/common/settings.mk

export SDC_FILE  = flow/axis/flow.sdc
export LEVEL_SDC = flow/axis/flow.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core of 1,800 sites by 312 rows (864.00 x 1,179.36 um), inset by
# four sites and one row so that the core starts on the track grid.
export DIE_AREA           = 0 0 867.84 1186.92
export CORE_AREA          = 1.92 3.78 865.92 1183.14
export MAX_ROUTING_LAYER  = Metal5
export POST_FLOORPLAN_TCL = flow/axis/floorplan.tcl
export IO_CONSTRAINTS     = flow/axis/pins.tcl
export PDN_TCL            = flow/axis/pdn.tcl
export MACRO_PLACE_HALO   = 10 10

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY = 0.62

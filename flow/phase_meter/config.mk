# ------------------------------------------------------------------
# config.mk                   Layout settings of the top level
# ------------------------------------------------------------------

export DESIGN_NAME     = phase_meter
export DESIGN_NICKNAME = phase_meter
SRAM_MACROS            = RM_IHPSG13_1P_256x64_c2_bm_bist

# The partition enters as its placed abstract, one view per corner.
ABSTRACT_DIR    = build/axis/abstract
LEVEL_LEFS      = views/beat_converter.lef $(ABSTRACT_DIR)/axis.lef
LEVEL_SLOW_LIBS = views/beat_converter_slow.lib $(ABSTRACT_DIR)/axis_slow.lib
LEVEL_FAST_LIBS = views/beat_converter_fast.lib $(ABSTRACT_DIR)/axis_fast.lib

include flow/common/settings.mk

export SDC_FILE = flow/phase_meter/flow.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core of 7,334 sites by 582 rows (3,520.32 x 2,199.96 um), 1.6:1.
# The margin of 20 sites and 2 rows holds the pins and the analog
# supply straps on the south edge.
export DIE_AREA           = 0 0 3539.52 2215.08
export CORE_AREA          = 9.60 7.56 3529.92 2207.52
export MAX_ROUTING_LAYER  = TopMetal2
export POST_FLOORPLAN_TCL = flow/phase_meter/floorplan.tcl
export IO_CONSTRAINTS     = flow/phase_meter/pins.tcl
export PDN_TCL            = flow/phase_meter/pdn.tcl
export POST_PDN_TCL       = flow/phase_meter/supplies.tcl
export MACRO_PLACE_HALO   = 10 10

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
export SCAN_SYNCHRONIZER_PATTERN = *u_synchronizer*first*

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# ------------------------------------------------------------------
# top_pins.mk                 Top settings for the pin cases
# ------------------------------------------------------------------

export DESIGN_NAME       = phase_meter
export CORE_AREA         = 9.60 7.56 3728.64 2332.26
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAINS       = 4

# ------------------------------------------------------------------
# eco.tcl                     Routed top-level repair
# ------------------------------------------------------------------

# Hold is padded less than in the flow, because every buffer here
# costs a reroute.
set hold_margin 0.05

# A repair buffer on a partition's output needs its own diode, since
# the partition's abstract carries no antenna figures.
set after_repair flow/phase_meter/antenna.tcl

source flow/common/eco.tcl

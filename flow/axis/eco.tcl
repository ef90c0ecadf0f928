# ------------------------------------------------------------------
# eco.tcl                     Routed partition repair
# ------------------------------------------------------------------

# Hold is padded less than in the flow, because every buffer here
# costs a reroute.
set hold_margin 0.05

source flow/common/eco.tcl

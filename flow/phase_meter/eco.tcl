# ------------------------------------------------------------------
# eco.tcl                     Routed top-level repair
# ------------------------------------------------------------------

# Hold is padded less than in the flow, because every buffer here
# costs a reroute. Paths that count from a partition register's clock
# read up to 0.07 ns worse in flat timing across both levels than here,
# where the partition is its timing view, so every path under 0.08 ns
# is padded to 0.08 ns.
set hold_floor  0.08
set hold_margin 0.08

# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal rules, and route-top-7 passed here but missed the slew
# limit there on two pins (2.628 ns against 2.507). Slews and loads are
# therefore repaired with a 15% margin.
set design_margin 15

# A repair buffer on a partition's output needs its own diode, since
# the partition's abstract carries no antenna figures.
set after_repair flow/phase_meter/antenna.tcl

source flow/common/eco.tcl

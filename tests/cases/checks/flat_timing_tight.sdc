# ------------------------------------------------------------------
# flat_timing_tight.sdc       Functional constraints with 3 ns uncertainty
# ------------------------------------------------------------------
# An uncertainty far above the 0.25 ns of the specification leaves
# most register paths short, which the flat timing check must fail.

source constraints/phase_meter.func.sdc
set_clock_uncertainty -setup 3.0 [get_clocks clk]

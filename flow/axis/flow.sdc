# ------------------------------------------------------------------
# flow.sdc                    Layout constraints of the axis partition
# ------------------------------------------------------------------

source constraints/axis.func.sdc

# Shift paths get hold repair only while scan_en is free, so the
# layout lifts the func mode's case analysis on it. test_mode stays
# at 0: it only selects the reset source, and freed it would time the
# reset bypass as a 7.5 ns path where scan runs at 40 ns. Sign-off
# times each mode with its own constraints.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
# phase_meter.shift.sdc       Top-level constraints, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: scan enable high, and every register takes its reset
# straight from the rst_n pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The tester drives and samples every synchronous port 10 ns from the edge
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Configuration stream
set cfg_inputs [get_ports {cfg_valid cfg_data[*] cfg_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $cfg_inputs
set_input_delay  {*}$outside -max 10.0 $cfg_inputs
set_input_delay  {*}$outside -min  0.0 $cfg_inputs
set_output_delay {*}$outside -max 10.0 [get_ports cfg_ready]
set_output_delay {*}$outside -min  0.0 [get_ports cfg_ready]

# Response stream
set rsp_outputs [get_ports {rsp_valid rsp_data[*] rsp_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rsp_ready]
set_input_delay  {*}$outside -max 10.0 [get_ports rsp_ready]
set_input_delay  {*}$outside -min  0.0 [get_ports rsp_ready]
set_output_delay {*}$outside -max 10.0 $rsp_outputs
set_output_delay {*}$outside -min  0.0 $rsp_outputs

# Position bus
set pos_outputs [get_ports {pos_valid pos_data[*] pos_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports pos_ready]
set_input_delay  {*}$outside -max 10.0 [get_ports pos_ready]
set_input_delay  {*}$outside -min  0.0 [get_ports pos_ready]
set_output_delay {*}$outside -max 10.0 $pos_outputs
set_output_delay {*}$outside -min  0.0 $pos_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_input_delay  {*}$outside -max 10.0 $scan_inputs
set_input_delay  {*}$outside -min  0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------
set async_inputs [get_ports {strobe rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $async_inputs

# A zero input delay only gives the bounds below a start point. The
# bounds, not a port budget, time both inputs.
set_input_delay 0.0 -clock clk $async_inputs

# The strobe has no phase relation to clk and is caught by a two-stage
# synchronizer, so its hold check is void. Its wire to the first stage
# is held under 1.0 ns, as in functional mode.
set_max_delay 1.0 -ignore_clock_latency -from [get_ports strobe]
set_false_path -hold -from [get_ports strobe]

# In test mode the reset pin clears every register directly and is
# never released during a shift, so its removal check is void. The
# bound holds the whole reset tree, the pin's path into the four
# partitions included, to half the 40 ns shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Converter
# ------------------------------------------------------------------
# sample_data is timed by the converter's Liberty from the clock at
# u_converter/clk. beat_p and beat_n are analog and carry no timing.

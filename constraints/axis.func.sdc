# ------------------------------------------------------------------
# axis.func.sdc               Partition constraints, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional mode: scan shift off and resets from the top's registers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every port has 4.0 ns outside the partition and 2.5 ns inside it.
# The delay below is the period less the inside share and the setup
# uncertainty (7.5 - 2.5 - 0.25), so the partition is held to its
# 2.5 ns and the top keeps the 0.75 ns beyond its 4.0 ns for skew
# between the levels.
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max 4.75

# Reset, registered at the top and timed like any other input
set reset_input [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_input
set_input_delay {*}$outside -max $outside_max $reset_input
set_input_delay {*}$outside -min 0.0 $reset_input

# Samples
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $sample_inputs
set_input_delay {*}$outside -max $outside_max $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Reference crossings
set ref_inputs [get_ports {ref_valid ref_instant[*] ref_count[*] ref_rate[*] ref_lost}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ref_inputs
set_input_delay {*}$outside -max $outside_max $ref_inputs
set_input_delay {*}$outside -min 0.0 $ref_inputs

# Strobes
set strobe_inputs [get_ports {strobe_valid strobe_instant[*] strobe_sequence[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $strobe_inputs
set_input_delay {*}$outside -max $outside_max $strobe_inputs
set_input_delay {*}$outside -min 0.0 $strobe_inputs

# Register access
set reg_inputs  [get_ports {reg_valid reg_write reg_address[*] reg_write_data[*]}]
set reg_outputs [get_ports {reg_ready reg_response_valid reg_read_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reg_inputs
set_input_delay  {*}$outside -max $outside_max $reg_inputs
set_input_delay  {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max $outside_max $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Position words
set word_outputs [get_ports {word_valid word_data[*]}]
set_output_delay {*}$outside -max $outside_max $word_outputs
set_output_delay {*}$outside -min 0.0 $word_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_input_delay  {*}$outside -max $outside_max $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

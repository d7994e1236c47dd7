# -----------------------------------------------------------------------------
# hop_estimator_shift.sdc: top-level constraints, scan shift at 20 MHz
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift holds scan enable and test mode high: flops shift, clock gates are
# open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set all_data_inputs  [get_ports {rst_n in_valid in_data[*] out_ready scan_en test_mode scan_in[*]}]
set all_data_outputs [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $all_data_inputs
set_load 0.010 $all_data_outputs

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, from the tester
set_input_delay  {*}$outside -max 10.0 $all_data_inputs
set_input_delay  {*}$outside -min 0.00 $all_data_inputs
set_output_delay {*}$outside -max 10.0 $all_data_outputs
set_output_delay {*}$outside -min 0.00 $all_data_outputs

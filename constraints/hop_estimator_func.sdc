# -----------------------------------------------------------------------------
# hop_estimator_func.sdc: top-level constraints, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds both scan controls low, so scan muxes and the
# reset bypass are out of every path. The layout flow sets
# scan_controls_free to leave them switching, so that repair buffers the
# scan enable and shift paths are timed as well.
if {![info exists ::scan_controls_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set west_inputs   [get_ports {in_valid in_data[*]}]
set west_outputs  [get_ports in_ready]
set east_inputs   [get_ports out_ready]
set east_outputs  [get_ports {out_valid out_data[*] out_status[*]}]
set other_inputs  [get_ports {rst_n scan_en test_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $east_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $other_inputs
set_load 0.010 $west_outputs
set_load 0.020 $east_outputs
set_load 0.010 $other_outputs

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

# West link, from the abutting channelizer
set_input_delay  {*}$outside -max 3.50 $west_inputs
set_input_delay  {*}$outside -min 0.00 $west_inputs
set_output_delay {*}$outside -max 3.50 $west_outputs
set_output_delay {*}$outside -min 0.00 $west_outputs

# East link, to the NCO across the die
set_input_delay  {*}$outside -max 4.40 $east_inputs
set_input_delay  {*}$outside -min 0.00 $east_inputs
set_output_delay {*}$outside -max 4.40 $east_outputs
set_output_delay {*}$outside -min 0.00 $east_outputs

# Reset and test ports
set_input_delay  {*}$outside -max 4.40 $other_inputs
set_input_delay  {*}$outside -min 0.00 $other_inputs
set_output_delay {*}$outside -max 4.40 $other_outputs
set_output_delay {*}$outside -min 0.00 $other_outputs

# -----------------------------------------------------------------------------
# Reset synchronizers
# -----------------------------------------------------------------------------
# The top's own synchronizer and each partition's rst_n pin, behind which
# the partition synchronizes the reset itself.
set reset_sync_pins [get_pins {*reset_sync*.stage1_q_reg/RESET_B *reset_sync*.stage2_q_reg/RESET_B correlator_*/rst_n}]

# The raw reset is asynchronous to clk. Its assertion must reach every
# synchronizer within one period, and its release is retimed there. The
# port's 4.4 ns count from the mean register arrival, like every port
# budget, so the bound keeps the capture latency as well: with
# -ignore_clock_latency the launch side kept the mean arrival (4.68 ns in
# run 09) and the capture side lost it, which no layout can meet.
set_max_delay 8.70 -from [get_ports rst_n] -to $reset_sync_pins
# The release is caught by each synchronizer's two stages, so removal is not
# checked on the raw reset.
set_false_path -hold -from [get_ports rst_n] -to $reset_sync_pins

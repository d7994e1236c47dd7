# -----------------------------------------------------------------------------
# correlator_func.sdc: partition constraints, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# The timing-model session sets timing_model_view, because write_timing_model
# would otherwise count the clock driver into every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}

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
set bus_inputs   [get_ports {broadcast_* readout_enable readout_bank readout_address[*]}]
set other_inputs [get_ports {rst_n partition_index[*] scan_en test_mode scan_in[*]}]
set bus_outputs  [get_ports {readout_valid readout_data[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $bus_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $other_inputs
set_load 0.010 $bus_outputs
set_load 0.010 $test_outputs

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

# Broadcast from the pass sequencer and readout requests from the search
set_input_delay {*}$outside -max 4.00 $bus_inputs
set_input_delay {*}$outside -min 0.00 $bus_inputs

# Readout data, valid at the pin 2.0 ns after the clock
set_output_delay {*}$outside -max 6.70 $bus_outputs
set_output_delay {*}$outside -min 0.00 $bus_outputs

# Partition index, reset and test ports
set_input_delay  {*}$outside -max 4.40 $other_inputs
set_input_delay  {*}$outside -min 0.00 $other_inputs
set_output_delay {*}$outside -max 4.40 $test_outputs
set_output_delay {*}$outside -min 0.00 $test_outputs

# -----------------------------------------------------------------------------
# Reset synchronizer
# -----------------------------------------------------------------------------
set reset_sync_pins [get_pins {*reset_sync*.stage1_q_reg/RESET_B *reset_sync*.stage2_q_reg/RESET_B}]

# The raw reset is asynchronous to clk. Its assertion must reach the
# synchronizer within one period, and its release is retimed there.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync_pins
# The release is caught by the synchronizer's two stages, so removal is not
# checked on the raw reset.
set_false_path -hold -from [get_ports rst_n] -to $reset_sync_pins

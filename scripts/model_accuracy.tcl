# -----------------------------------------------------------------------------
# model_accuracy.tcl: top port slack, netlist or Liberty view
# -----------------------------------------------------------------------------

proc stop {message} {
  puts "MODEL ACCURACY FAIL: $::env(ACCURACY_VIEW) $::env(ACCURACY_CORNER): $message"
  exit 1
}

proc number {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.4f $value]
}

set view   $::env(ACCURACY_VIEW)
set corner $::env(ACCURACY_CORNER)
set top    hop_estimator
set side   [dict get {slow max fast min} $corner]
set out    [open $::env(ACCURACY_OUT) w]
if {$view ni {netlist model late}} {
  stop "unknown view $view"
}
puts $out "# view $view corner $corner"

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib

if {$view eq "netlist"} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram_corner.lib
  read_liberty $::env(ACCURACY_PARTITION_LIB)
  read_verilog $::env(ACCURACY_NETLIST)
  link_design $top
  read_spef $::env(ACCURACY_SPEF)
} elseif {$view eq "model"} {
  read_liberty -max $::env(ACCURACY_TOP_LIB)
  read_liberty -min $::env(ACCURACY_TOP_EARLY_LIB)
  read_verilog $::env(ACCURACY_WRAPPER)
  link_design ${top}_wrapper
} else {
  read_liberty $::env(ACCURACY_TOP_LIB)
  read_verilog $::env(ACCURACY_WRAPPER)
  link_design ${top}_wrapper
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The functional view holds scan_en and test_mode at 0, as the SDC does.
# CRPR is off in both views because the port budgets count from a register
# inside the block, whose common clock path with the capture register a
# chip-level launch would not share.
set ::clock_tree_built 1
set sta_crpr_enabled 0
if {$view eq "netlist"} {
  read_sdc $::env(ACCURACY_SDC)
  set_propagated_clock [all_clocks]

  # Reference register of the port budgets
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    stop "no single reference register for the port budgets"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  puts $out "reference [get_full_name $reference] [number [get_property $reference arrival_max_rise]] [number [get_property $reference arrival_min_rise]]"
} else {
  # The SDC's boundary conditions, with each budget moved from the reference
  # register to the ideal clock edge by that register's arrival in the
  # netlist session. The timer takes the reference register's late arrival
  # for setup and its early one for hold, at inputs and outputs alike.
  set late  $::env(ACCURACY_REFERENCE_LATE)
  set early $::env(ACCURACY_REFERENCE_EARLY)
  create_clock -name clk -period 8.70 [get_ports clk]
  set_clock_uncertainty -setup 0.26 [get_clocks clk]
  set_clock_uncertainty -hold  0.05 [get_clocks clk]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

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

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  foreach {ports latest} [list $west_inputs 3.50 $east_inputs 4.40 $other_inputs 4.40] {
    set_input_delay -clock clk -max [expr {$latest + $late}] $ports
    set_input_delay -clock clk -min $early $ports
  }
  foreach {ports latest} [list $west_outputs 3.50 $east_outputs 4.40 $other_outputs 4.40] {
    set_output_delay -clock clk -max [expr {$latest - $late}] $ports
    set_output_delay -clock clk -min [expr {-$early}] $ports
  }

  set_max_delay 8.70 -from [get_ports rst_n] -to [get_pins u_block/rst_n]
  set_false_path -hold -from [get_ports rst_n] -to [get_pins u_block/rst_n]
}

# -----------------------------------------------------------------------------
# Worst slack by port
# -----------------------------------------------------------------------------
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set crosses 0
  if {$view eq "netlist"} {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        if {[string match correlator_* [get_full_name [get_property $point pin]]]} {
          set crosses 1
        }
      }
    }
  }
  puts $out "slack $name [get_property $port direction] $side [number [get_property $pin slack_$side]] $crosses"
}
close $out
puts "model accuracy: $view $corner written to $::env(ACCURACY_OUT)"

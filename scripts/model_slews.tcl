# -----------------------------------------------------------------------------
# model_slews.tcl: timing models with their derate and early figures
# -----------------------------------------------------------------------------
# The session is that of flow/abstract.tcl for the functional or test view,
# and writes one model with the SDC's driving cells and one for each
# transition. The views of the layout flow are not touched.
set ::timing_model_view 1
set ::functional_mode   1
set ::clock_tree_built  1
source [file join [file dirname [info script]] .. flow load.tcl]

load_design $results/6_final.odb
read_corner_spef $::env(MODEL_SPEF)

set out    $::env(MODEL_OUT)
set corner $::env(CORNER)
set test   [expr {[info exists ::env(MODEL_TEST)] && $::env(MODEL_TEST)}]
set slews  $::env(MODEL_SLEWS)
set name   [expr {$test ? "${design}_test_$corner" : "${design}_$corner"}]
file mkdir $out

if {$test} {
  unset_case_analysis [get_ports scan_en]
}

proc number {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.6f $value]
}

# -----------------------------------------------------------------------------
# Port slack for the derate
# -----------------------------------------------------------------------------
# write_timing_model takes the derates and port delays out while it writes,
# so no constraint of a model carries the derate. The port slack with and
# without it gives what the derate adds. The SDC counts the input delays from
# a register clock pin, whose arrival moves with the derate, so here they
# count from the clock edge. The writer sets delays of its own, and the
# models do not change.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
unset_input_delay [get_ports $inputs]
set_input_delay 0 -clock clk [get_ports $inputs]

# Constraints come from the fixed transitions, or from the SDC's drivers
# where there are none
set states [expr {[llength $slews] ? $slews : "drive"}]

set figures [open $out/${name}_figures.tsv w]

proc port_slack {state derate} {
  foreach port $::inputs {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach side {max min} {
      foreach edge {rise fall} {
        set value [number [get_property $pin slack_${side}_$edge]]
        puts $::figures "slack\t$state\t$derate\t$port\t$side\t$edge\t$value"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
# SDC drivers, and the transitions they give at the inputs
write_timing_model -library_name $name -cell_name $design $out/${name}_drive.lib
set handle [open $out/${name}_drive_slews.txt w]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  puts $handle "[get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
close $handle
if {"drive" in $states} {
  port_slack drive on
}

# Fixed transitions
# set_input_transition does not replace a driving cell, so the SDC's cells
# are cleared from the data inputs first. The clock keeps its own driver.
if {[llength $slews]} {
  foreach port $inputs {
    sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall min_max
  }
}
foreach slew $slews {
  set_input_transition $slew [get_ports $inputs]
  write_timing_model -library_name $name -cell_name $design $out/${name}_$slew.lib
  port_slack $slew on
}

# -----------------------------------------------------------------------------
# Without the derate
# -----------------------------------------------------------------------------
unset_timing_derate
foreach state [lreverse $states] {
  if {$state ne "drive"} {
    set_input_transition $state [get_ports $inputs]
  }
  port_slack $state off
}

# Longest and shortest arrival at each output, from which the early view's
# clock-to-output arcs are taken
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set value [number [get_property $pin arrival_${side}_$edge]]
      puts $figures "arrival\t[get_full_name $port]\t$side\t$edge\t$value"
    }
  }
}
puts $figures "end"
close $figures
puts "model slews: $name written to $out"

# -----------------------------------------------------------------------------
# model_slews.tcl: timing models at several input transitions
# -----------------------------------------------------------------------------
# The session is that of flow/abstract.tcl for the functional view, and
# writes one model with the SDC's driving cells and one for each
# transition. The views of the layout flow are not touched.
set ::timing_model_view 1
set ::functional_mode   1
set ::clock_tree_built  1
source [file join [file dirname [info script]] .. flow load.tcl]

load_design $results/6_final.odb
read_corner_spef $::env(MODEL_SPEF)

set out    $::env(MODEL_OUT)
set corner $::env(CORNER)
set library ${design}_$corner
file mkdir $out

# SDC drivers, and the transitions they give at the inputs
write_timing_model -library_name $library -cell_name $design $out/${design}_${corner}_drive.lib
set handle [open $out/${design}_${corner}_drive_slews.txt w]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  puts $handle "[get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
close $handle

# Fixed transitions
# set_input_transition does not replace a driving cell, so the SDC's cells
# are cleared from the data inputs first. The clock keeps its own driver.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
foreach name $inputs {
  sta::set_drive_cell_cmd NULL NULL [get_ports $name] NULL 0 0 NULL rise_fall min_max
}
foreach slew $::env(MODEL_SLEWS) {
  set_input_transition $slew [get_ports $inputs]
  write_timing_model -library_name $library -cell_name $design $out/${design}_${corner}_$slew.lib
}
puts "model slews: $design $corner written to $out"

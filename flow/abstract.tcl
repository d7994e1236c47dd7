# -----------------------------------------------------------------------------
# abstract.tcl: placed partition's LEF abstract or timing view
# -----------------------------------------------------------------------------
# The clock driver is left out of the view, since write_timing_model would
# count it into every arc.
set ::timing_model_view 1
set ::functional_mode   1
source [file join [file dirname [info script]] load.tcl]

load_design $results/4_place.odb
estimate_parasitics -placement

file mkdir $results/views
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
} else {
  write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design \
    $results/views/${design}_$::env(CORNER).lib
}

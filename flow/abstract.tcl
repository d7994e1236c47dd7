# -----------------------------------------------------------------------------
# abstract.tcl: routed partition's LEF abstract or timing view
# -----------------------------------------------------------------------------
# The clock driver is left out of the view, since write_timing_model would
# count it into every arc.
set ::timing_model_view 1
set ::functional_mode   1
set ::clock_tree_built  1
source [file join [file dirname [info script]] load.tcl]

load_design $results/6_final.odb
read_corner_spef $results/6_final.spef

file mkdir $results/views
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
} else {
  write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design \
    $results/views/${design}_$::env(CORNER).lib
}

# -----------------------------------------------------------------------------
# Clock latency budget
# -----------------------------------------------------------------------------
# The mean clk-pin-to-register latency at the slow corner, which the top's
# tree adds to its arrival at the partition's clk pin.
if {$::env(VIEW) eq "lib" && $::env(CORNER) eq "slow"} {
  report_clock_arrivals $reports/views_clock.rpt
  set handle [open $results/clock_latency_budget.txt w]
  puts $handle [format "%.3f" [mean_clock_arrival clk]]
  close $handle
}

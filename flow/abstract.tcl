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

# The test view is written from the shift constraints with the scan enable
# free, so that it gives scan_en setup and hold against clk.
set test_view [expr {[info exists ::env(TEST_VIEW)] && $::env(TEST_VIEW)}]
if {$test_view} {
  unset_case_analysis [get_ports scan_en]
}

file mkdir $results/views
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
} else {
  set view_name [expr {$test_view ? "${design}_test_$::env(CORNER)" : "${design}_$::env(CORNER)"}]
  write_timing_model -library_name $view_name -cell_name $design $results/views/$view_name.lib
}

# -----------------------------------------------------------------------------
# Clock latency budget
# -----------------------------------------------------------------------------
# The mean clk-pin-to-register latency at the slow corner, which the top's
# tree adds to its arrival at the partition's clk pin.
if {$::env(VIEW) eq "lib" && $::env(CORNER) eq "slow" && !$test_view} {
  report_clock_arrivals $reports/views_clock.rpt
  set handle [open $results/clock_latency_budget.txt w]
  puts $handle [format "%.3f" [mean_clock_arrival clk]]
  close $handle
}

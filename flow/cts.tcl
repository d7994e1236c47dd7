# -----------------------------------------------------------------------------
# cts.tcl: clock tree, timing repair and legalization
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_record.tcl]

load_design $results/4_place.odb
estimate_parasitics -placement
report_stage_timing $reports/cts_before.rpt

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# A level with a clock plan builds its own trunk and branches, and the
# tree builder only its leaf trees.
source [file join [file dirname [info script]] clock_fanout.tcl]
if {[info exists clock_trunk_y]} {
  source [file join [file dirname [info script]] clock_plan.tcl]
} else {
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -repair_clock_nets -apply_ndr none {*}$cts_extra_arguments
  split_clock_fanout $clock_max_loads
}

# The tree's root and delay buffers can land over a partition, hundreds of
# microns from the nearest row (the strip above the partitions has none),
# beyond the legalizer's default reach.
set_placement_padding -global -left 1 -right 1
legalize

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which only exists once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {![info exists clock_trunk_y]} {
  balance_clock_gates $clock_pad_buffer $clock_pad_delay
}
estimate_parasitics -placement
report_stage_timing $reports/cts_tree.rpt

# Setup is repaired in functional mode, because the scan enable's port
# budget at the functional period would otherwise bind every flop. Hold is
# repaired with the scan controls free, so that shift paths are covered.
set scan_controls [get_ports {scan_en test_mode}]
if {$::env(REPAIR_SETUP)} {
  set_case_analysis 0 $scan_controls
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
  unset_case_analysis $scan_controls
}
record_hold_cells cts "repair_timing -hold" {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
}

legalize
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing $reports/cts_timing_scan_free.rpt
set_case_analysis 0 $scan_controls
report_stage_timing $reports/cts_timing.rpt
unset_case_analysis $scan_controls
report_clock_arrivals $reports/cts_clock.rpt
report_design_area

write_db $results/5_cts.odb

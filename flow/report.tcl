# -----------------------------------------------------------------------------
# report.tcl: functional timing of the placed level
# -----------------------------------------------------------------------------
set ::functional_mode 1
source [file join [file dirname [info script]] load.tcl]

load_design $results/4_place.odb
estimate_parasitics -placement
check_constraints $reports/place_functional_check_setup.rpt

set timing $reports/place_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $timing

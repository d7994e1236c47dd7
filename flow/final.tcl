# -----------------------------------------------------------------------------
# final.tcl: final database, netlist, extraction and reports
# -----------------------------------------------------------------------------
# Reports hold both scan controls low, as the functional mode of sign-off
# does.
set ::clock_tree_built 1
set ::functional_mode  1
source [file join [file dirname [info script]] load.tcl]

load_design $results/6_eco.odb

# A net that keeps a port's name after the port was moved to another net
# (a scan chain through a partition, run 18) would be written as that
# port, with two drivers. Such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    $named rename "moved_port_net_$renamed"
    incr renamed
  }
}
puts "Renamed $renamed nets that kept a port's name"

# global_connect passes over cells marked dont_touch, which left the supply
# pins of the top's partition output buffers on no net (run 18).
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_corner_spef $results/6_final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_stage_timing $reports/final_timing.rpt
report_clock_arrivals $reports/final_clock.rpt

# Clock arrivals at the SRAMs and partitions, which the register report
# leaves out
set handle [open $reports/final_macro_clock.rpt w]
puts $handle [format "%-44s %-8s %8s" pin corner arrival]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK clk} {
    if {[$inst findITerm $name] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts $handle [format "%-44s %-8s %8.3f" [get_full_name $pin] $corner [sta::time_sta_ui $time]]
      }
    }
  }
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_antennas -report_file $reports/final_antennas.rpt
report_design_area

# -----------------------------------------------------------------------------
# route.tcl: global route, antennas, fill and detailed route
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_design $results/5_cts.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Partition edge diodes
# -----------------------------------------------------------------------------
# The partition's abstract carries no antenna areas, so check_antennas
# cannot see a long top wire that ends on a partition gate. Each input pin
# of a partition, and each gate that a partition drives, gets a diode
# beside it.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set diode   [[ord::get_db] findMaster $antenna_diode]
set guarded 0
set partitions {}
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      lassign [$inst getLocation] x y
      set spots [list [list [expr {$x + [$box xMin]}] [expr {$y - round(2 * $macro_halo * $dbu)}]]]
    } else {
      set spots {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend spots [[$load getInst] getLocation]
        }
      }
    }
    foreach spot $spots {
      set cell [odb::dbInst_create $block $diode "partition_diode_$guarded"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$spot
      $cell setPlacementStatus PLACED
      incr guarded
    }
  }
}
if {$guarded} {
  puts "Inserted $guarded partition edge diodes"
  global_connect
  detailed_placement -max_displacement {2000 1500}
}

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
# Overflow left after the given rounds is reported, and judged, instead of
# running the router's full 50.
global_route -congestion_report_file $reports/route_congestion.rpt \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose

estimate_parasitics -global_routing

# Slew and load limits are met again on the routed lengths first, since
# setup repair at the tree can unbuffer a net that only looked short. A run
# without repair leaves this out too: on an overflowed route it had not
# finished its first pass after ten minutes.
if {$::env(REPAIR_SETUP)} {
  global_route -start_incremental
  repair_design
  detailed_placement -max_displacement {2000 1500}
  global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
  estimate_parasitics -global_routing
}

# Setup is judged and repaired in functional mode, hold with the scan
# controls free. Repair runs here only when the tree's margin has been used
# up, because each round at global route costs several minutes.
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
report_stage_timing $reports/route_global.rpt
set setup_missed [expr {$::env(REPAIR_SETUP) && [sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
unset_case_analysis $scan_controls
set hold_missed [expr {[sta::worst_slack_cmd min] < 0}]

if {$setup_missed || $hold_missed} {
  global_route -start_incremental
  if {$setup_missed} {
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    unset_case_analysis $scan_controls
  }
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  detailed_placement -max_displacement {2000 1500}
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set_case_analysis 0 $scan_controls
  report_stage_timing $reports/route_global_repair.rpt
  unset_case_analysis $scan_controls
}

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------
# A margin of 30% on the ratio leaves room for the detours of detailed
# routing, each round of repair after it costing a full detailed route.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/route_global_antennas.rpt

filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_arguments [list -output_drc $reports/route_drc.rpt -output_maze $results/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

# A long net that the router detours can break the ratio again. The fill
# is lifted for one more round of diodes, then put back. A run without
# repair only reports them.
if {[check_antennas -report_file $reports/route_antennas_first.rpt] && $::env(REPAIR_SETUP)} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/route_antennas.rpt

global_connect
write_db $results/6_route.odb

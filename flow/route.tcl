# -----------------------------------------------------------------------------
# route.tcl: global route, antennas, fill and detailed route
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_record.tcl]

load_design $results/5_cts.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Partition edge diodes
# -----------------------------------------------------------------------------
# A long top wire that ends on a partition gate breaks the antenna rule in
# the merged GDS unless a diode stands near the partition's edge. Each input
# pin of a partition, and each gate that a partition drives, gets a diode
# beside it. The partition's abstract carries the gate and diffusion area
# behind each pin, so that check_antennas at the top judges these nets too.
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
    # Output nets are kept from repair, so they are opened for the diode.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach spot $spots {
      set cell [odb::dbInst_create $block $diode "partition_diode_$guarded"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$spot
      $cell setPlacementStatus PLACED
      incr guarded
    }
    $net setDoNotTouch $kept
  }
}

# -----------------------------------------------------------------------------
# SRAM input drivers
# -----------------------------------------------------------------------------
# A buffer that drives an SRAM input takes at least eight times the unit
# drive. The routed address nets came out with 0.14 pF and a slew of
# 0.62 ns at the SRAM pin where global routing had estimated less than
# three quarters of the 0.60 ns limit (partition, run 11).
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] &&
          [regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster $strong
        incr upsized
      }
    }
  }
}
puts "Upsized $upsized SRAM input drivers"

if {$guarded || $upsized} {
  puts "Inserted $guarded partition edge diodes"
  global_connect
  legalize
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
# The margins cover the gap between the router's estimate and the
# extraction at the maximum-RC corner, where the SRAM address pins' slew
# limit bound at 0.70 ns against 0.595 (sign-off run 08).
if {$::env(REPAIR_SETUP)} {
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20 {*}$wire_length_limit
  legalize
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
# Hold is repaired with 0.05 ns more than the tree's margin, since
# extraction took 0.09 ns from the SRAM data inputs' hold at the fast
# corner (partition, run 10).
set route_hold_margin [expr {$hold_margin + 0.05}]
set hold_missed [expr {[sta::worst_slack_cmd min] < $route_hold_margin}]

if {$setup_missed || $hold_missed} {
  global_route -start_incremental
  if {$setup_missed} {
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$setup_moves
    unset_case_analysis $scan_controls
  }
  record_hold_cells route "repair_timing -hold" {
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
  }
  legalize
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set_case_analysis 0 $scan_controls
  report_stage_timing $reports/route_global_repair.rpt
  unset_case_analysis $scan_controls
} else {
  record_hold_cells route "not run, since setup and hold met their margins at global route" {}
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
# is lifted for another round of diodes, then put back, up to three rounds
# (one round left net1883 of the partition at 234.79 in run 08). A run
# without repair only reports them.
set antenna_round 0
while {[check_antennas -report_file $reports/route_antennas_round$antenna_round.rpt] &&
       $::env(REPAIR_SETUP) && $antenna_round < 3} {
  incr antenna_round
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin [expr {10 + 10 * $antenna_round}]
  filler_placement $fill_cells
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/route_antennas.rpt

global_connect
write_db $results/6_route.odb

# -----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# -----------------------------------------------------------------------------
# Sign-off times the fast corner with 0.88 times the nominal capacitance,
# where the partition's SRAM address pins missed hold by 0.022 ns that the
# flow's nominal extraction had met by 0.005 ns (run 12). Timing is
# therefore judged here on the routed database's extraction, repaired with
# hold margin, and only the touched nets are routed again. The final stage
# reports the result.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_record.tcl]

load_design $results/6_route.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extraction rewrites the router's patches into segments that the
# detailed router then refuses (DRT-1010), so the parasitics come from a
# session of their own.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco_route.spef
  exit
}
read_corner_spef $results/eco_route.spef

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
report_stage_timing $reports/eco_before.rpt
remove_fillers

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Unchanged cells are locked, so that legalization moves only new and
# resized ones.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The resizer does not repair on an extraction: its first estimate drops
# every net to wire-load models (EST-0027), and run 16's ECO then found no
# setup miss where the extraction showed -1.33 ns. Repair therefore works
# on the global route's estimate, which the corner and level capacitance
# scales bring near the extraction. At the top, whose global routes rebuilt
# on the routed database left nets that the resizer could not follow
# (RSZ-0074, run 18), it works on the placement estimate instead, after the
# clock trim, which measures on the extraction. The trim's pads come after
# the start of incremental routing, so that their nets are routed.
set eco_hold_margin  0.06
set eco_hold_buffers 4
if {[info exists partition_master]} {
  global_route -start_incremental
  if {[info exists clock_trunk_y]} {
    source [file join [file dirname [info script]] clock_trim.tcl]
  }
  estimate_parasitics -placement
  report_stage_timing $reports/eco_estimate.rpt
} else {
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  report_stage_timing $reports/eco_estimate.rpt
  global_route -start_incremental
}

# Slew and load limits come first, and setup is repaired in functional mode.
repair_design -slew_margin 25 -cap_margin 20 {*}$wire_length_limit
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning {*}$setup_moves
unset_case_analysis $scan_controls
record_hold_cells eco "repair_timing -hold" {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffers
}
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells were resized or moved, lose
# their wires.
set touched 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $changed_nets $name] || ![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Route, antennas and fill
# -----------------------------------------------------------------------------
set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

# Sign-off read a ratio of 203 against 200 on a top net that check_antennas
# had passed (run 16), so nets within a tenth of the limit get a diode too.
proc diode_count {} {
  llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $::antenna_diode]
}
set diodes [diode_count]
check_antennas -report_file $reports/eco_antennas.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
if {[diode_count] > $diodes} {
  puts "ECO: [expr {[diode_count] - $diodes}] antenna diodes added"
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/eco_antennas_repaired.rpt
}
filler_placement $fill_cells
global_connect


write_db $results/6_eco.odb

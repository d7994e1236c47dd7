# -----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# -----------------------------------------------------------------------------
# Sign-off times the fast corner with 0.88 times the nominal capacitance,
# where the partition's SRAM address pins missed hold by 0.022 ns that the
# flow's nominal extraction had met by 0.005 ns (run 12). Setup and hold
# are therefore repaired here on extracted parasitics, hold with 0.06 ns to
# spare, and only the touched nets are routed again. The final stage
# reports the result.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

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
foreach corner $corners {
  read_spef -corner $corner $results/eco_route.spef
}

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
# Slew and load limits come first. Setup is repaired in functional mode.
# The top's long west-to-east nets came out up to 0.7 ns slower extracted
# than at global route, and eleven of them over the load limit (run 14).
set block [ord::get_db_block]
report_stage_timing $reports/eco_before.rpt
remove_fillers

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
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

global_route -start_incremental
repair_design
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 2
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {2000 1500}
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
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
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
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
  detailed_route {*}$route_arguments
}
filler_placement $fill_cells
global_connect


write_db $results/6_eco.odb

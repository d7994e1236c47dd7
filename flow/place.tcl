# -----------------------------------------------------------------------------
# place.tcl: global placement, repair and legalization
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

load_design $results/3_pdn.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.30

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each scan_out port that the RTL ties low gets a chain from its scan_in
# port. The flops are taken in a snake through the placement, 20 um bands
# from south to north, and cut into chains of equal length.
set block  [ord::get_db_block]
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
      lappend chains $chain
    }
  }
}
set chains [lsort -integer -unique $chains]

if {[llength $chains]} {
  set band  [expr {20 * [$block getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
  set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  if {$length > $max_chain_length} {
    utl::error FLW 50 "$length flops a chain, more than $max_chain_length"
  }

  set report [open $reports/place_scan_chains.rpt w]
  foreach chain $chains {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage.
    if {[string match *reset_sync*.stage1_q* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
    puts $report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  close $report
}

# -----------------------------------------------------------------------------
# Tie cells, port buffers and electrical repair
# -----------------------------------------------------------------------------
# Ties are split after global placement, so each lands beside its load.
set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $cell_library/sg13g2_tiehi/L_HI

estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_check_placement.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints $reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

write_db $results/4_place.odb

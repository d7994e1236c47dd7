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
# A level with fence settings keeps its clusters in their regions during
# global placement.
if {[info exists fence_regions]} {
  source [file join [file dirname [info script]] fences.tcl]
  fence_before_placement
}

set routability [expr {$place_routability_driven ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density \
  -pad_left 1 -pad_right 1

if {[info exists fence_regions]} {
  fence_after_placement
}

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
# Scan chains through partitions
# -----------------------------------------------------------------------------
# A scan_out port driven by a partition's scan_out pin marks a chain that
# runs from its scan_in port through a segment of this level's own flops
# and a lockup latch into the partition's matching scan_in pin. Segments
# are cut from a snake through 20 um columns, west to east, so each chain
# takes flops in the order of its port index.
# Timing-driven placement may have buffered the port's net already.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set crossings {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set driver [driver_through_buffers [$bterm getNet]]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock] &&
      [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> pin]} {
    lappend crossings [list $chain [$driver getInst] $pin]
  }
}
set crossings [lsort -integer -index 0 $crossings]

if {[llength $crossings]} {
  set band  [expr {20 * [$block getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      set column [expr {$x / $band}]
      lappend flops [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
  set length [expr {int(ceil(double([llength $flops]) / [llength $crossings]))}]

  set latch_master [[ord::get_db] findMaster $lockup_latch]
  set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
  set report [open $reports/place_scan_chains.rpt w]
  foreach crossing $crossings {
    lassign $crossing chain partition pin
    set first   [expr {[lsearch -index 0 $crossings $chain] * $length}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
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

    # The latch holds the segment's last bit for half a cycle, so the
    # partition's first flop cannot catch it early on its own tree. It is
    # clocked with the segment's last flop and stands at the partition pin.
    set target [$partition findITerm "scan_in\[$pin\]"]
    $target disconnect
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set tie   [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_tie"]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[[lindex $members end] findITerm CLK] getNet]
    set high [odb::dbNet_create $block "scan_lockup_${chain}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set into [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $into
    $target connect $into

    set pin_box [[lindex [[$target getMTerm] getMPins] 0] getBBox]
    lassign [$partition getLocation] x y
    set x [expr {$x + [$pin_box xMin]}]
    set y [expr {$y - round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts $report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to\
      [[lindex $members end] getName], lockup latch, [$partition getName] scan_in\[$pin\]"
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

# Sign-off extracts with 12% more capacitance than the flow's estimate, so
# slews are repaired with a fifth to spare (SRAM address pins missed 0.60 ns).
repair_design -slew_margin 20 -cap_margin 20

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

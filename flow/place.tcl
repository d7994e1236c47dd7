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
# enters the partition from its scan_in port, as the RTL connects it, and
# continues from the partition's scan_out pin through a lockup latch and a
# segment of this level's own flops to the scan_out port. The partition's
# scan_in pins then keep the RTL's drivers. Segments are cut from a snake
# through 20 um columns, west to east, so each chain takes flops in the
# order of its port index.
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

    # Buffers that placement put between the partition pin and the port
    # are removed, since the port moves to the segment's end.
    set source [$partition findITerm "scan_out\[$pin\]"]
    set port   [$block findBTerm "scan_out\[$chain\]"]
    set net    [$port getNet]
    $port disconnect
    while {$net ne [$source getNet]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set net $upstream
    }

    # The latch holds the partition's last bit for half a cycle, so the
    # segment's first flop cannot catch it early on the top's tree. It
    # stands at the partition pin, and the clock plan clocks it from the
    # partition's branch.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set tie   [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_tie"]
    [$latch findITerm D] connect [$source getNet]
    [$latch findITerm GATE_N] connect [[$partition findITerm clk] getNet]
    set high [odb::dbNet_create $block "scan_lockup_${chain}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous

    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }
    $port connect $previous

    set pin_box [[lindex [[$source getMTerm] getMPins] 0] getBBox]
    lassign [$partition getLocation] x y
    set x [expr {$x + [$pin_box xMin]}]
    set y [expr {$y - round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts $report "chain $chain: [$partition getName] scan_out\[$pin\], lockup latch,\
      [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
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

# A partition's timing view holds for a load of 10 fF on its outputs, so
# each output that the top reads gets a buffer beside its pin, below the
# keep-out ring. Without it the partitions' port buffers drove the wire to
# the east cluster, and flat timing missed the readout budget of
# correlator_0 and correlator_1 (run 16). The net from the pin to the
# buffer is kept as well, since hold repair on a path through it stopped
# with RSZ-3009 when its only load was the kept buffer.
if {[info exists partition_master]} {
  set output_buffer [[ord::get_db] findMaster $partition_output_buffer]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
          [string match scan_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set loads [lmap load [$net getITerms] {
        if {$load eq $iterm} continue
        set load
      }]
      if {![llength $loads] && ![llength [$net getBTerms]]} {
        continue
      }
      set buffer [odb::dbInst_create $block $output_buffer "partition_output_$buffered"]
      set output [odb::dbNet_create $block "partition_output_${buffered}_net"]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      $buffer setLocation [expr {$x + [$box xMin]}] [expr {$y - round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      incr buffered
    }
  }
  puts "Buffered $buffered partition outputs"
}

# Slews are repaired with a fifth to spare, since the SRAM address pins
# missed their limit of 0.60 ns at sign-off (run 08).
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_length_limit

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
legalize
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

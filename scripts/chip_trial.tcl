# -----------------------------------------------------------------------------
# chip_trial.tcl: block abstract joined and routed in a trial chip
# -----------------------------------------------------------------------------
set start    [clock seconds]
set abstract $::env(TRIAL_LEF)
set macro    $::env(TRIAL_MACRO)
set out      $::env(TRIAL_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}

set_thread_count $::env(TRIAL_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $abstract
read_verilog $out/chip_trial.v
link_design chip_trial

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set grid   [$tech getManufacturingGrid]
set master [[ord::get_db] findMaster $macro]

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Fails once for a list of findings, which go in full to a file
proc fail_list {title findings file} {
  if {[llength $findings] == 0} {
    return
  }
  set handle [open $file w]
  puts $handle [join $findings \n]
  close $handle
  set first [lrange $findings 0 2]
  set more  [expr {[llength $findings] > 3 ? " and [expr {[llength $findings] - 3}] more" : ""}]
  fail "[llength $findings] $title, see $file. [join $first {. }]$more"
}

# Runs a tool command and fails with its error lines if it stops
proc run_step {title command} {
  set messages ""
  if {[catch {tee -variable messages $command} message]} {
    set errors [regexp -all -line -inline {^\[ERROR [A-Z]+-\d+\].*$} $messages]
    fail "$title: [expr {[llength $errors] ? [join $errors {. }] : $message}]"
    return 0
  }
  return 1
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Box of a master's shape in chip coordinates, for R0 and MX only
proc to_chip {inst x1 y1 x2 y2} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 {return [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
                  [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]}
    MX {return [list [expr {$origin_x + $x1}] [expr {$origin_y - $y2}] \
                  [expr {$origin_x + $x2}] [expr {$origin_y - $y1}]]}
  }
  error "to_chip: orientation [$inst getOrient] of [$inst getName] is not handled"
}

# Shapes of an instance's pin as {layer x1 y1 x2 y2}, in chip coordinates
proc pin_shapes {iterm} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        {*}[to_chip [$iterm getInst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $shapes
}

proc touches {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc overlaps {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc on_grid {value step {phase 0}} {
  expr {$phase + int(ceil(double($value - $phase) / $step)) * $step}
}

# -----------------------------------------------------------------------------
# Die and placement
# -----------------------------------------------------------------------------
# The R0 copy sits south with its scan pins facing the south die edge, the
# MX copy north with its scan pins facing the north edge. Each corner is
# snapped so that the block's signal pins stay on the chip's Metal2 and
# Metal3 tracks, 0.48 um across and 0.42 um up.
set block_width  [$master getWidth]
set block_height [$master getHeight]
set margin       [expr {round(60.0 * $dbu)}]
set gap          [expr {round(40.0 * $dbu)}]
set track_x      [expr {round(0.48 * $dbu)}]
set track_y      [expr {round(0.42 * $dbu)}]

set south_x  [on_grid $margin $track_x]
set south_y  [on_grid $margin $track_y]
set north_y  [on_grid [expr {$south_y + $block_height + $gap}] $track_y \
  [expr {(-$block_height % $track_y + $track_y) % $track_y}]]
set die_x    [expr {$south_x + $block_width + $margin}]
set die_y    [on_grid [expr {$north_y + $block_height + $margin}] $grid]

$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
$block setCoreArea [odb::new_Rect 0 0 $die_x $die_y]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set placements [dict create block_r0 [list R0 $south_x $south_y] block_mx [list MX $south_x $north_y]]
dict for {name placement} $placements {
  lassign $placement orient x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing from the trial netlist"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$x % $grid || $y % $grid} {
    fail "$name at ([microns $x], [microns $y]) is off the [microns $grid] um manufacturing grid"
  }
}
set instances [lmap name [dict keys $placements] {$block findInst $name}]

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Every supply pin of every instance must be on its net.
set supply_pins 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [[$iterm getMTerm] getName]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected to its supply net"
    }
  }
}
if {$supply_pins != 2 * [llength $instances]} {
  fail "found $supply_pins supply pins on [llength $instances] instances, expected VDD and VSS on each"
}

# The chip's TopMetal2 straps run from each die edge onto each block strap
# and end 1 um inside the outline. That join may cover only the block's pin
# and no obstruction, since the abstract allows no other wire there.
set strap_layer  TopMetal2
set join_overlap [expr {round(1.0 * $dbu)}]
set die_pin_size [expr {round(5.0 * $dbu)}]
set layer        [$tech findLayer $strap_layer]
set joins        0
set join_faults  {}

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set wire  [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]

  foreach inst $instances {
    set box      [$inst getBBox]
    set iterm    [$inst findITerm $net_name]
    set pins     [lsearch -all -inline -index 0 [pin_shapes $iterm] $strap_layer]
    set blockage {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $strap_layer} {
        lappend blockage [list $strap_layer {*}[to_chip $inst [$obstruction xMin] [$obstruction yMin] \
          [$obstruction xMax] [$obstruction yMax]]]
      }
    }
    if {[llength $pins] == 0} {
      fail "[$inst getName] has no $net_name pin on $strap_layer"
    }

    # Pieces of one strap, abutting or overlapping, are merged along x.
    set straps [dict create]
    foreach pin $pins {
      lassign $pin - x1 y1 x2 y2
      dict lappend straps [list $y1 $y2] [list $x1 $x2]
    }
    foreach span [dict keys $straps] {
      set merged {}
      foreach piece [lsort -integer -index 0 [dict get $straps $span]] {
        lassign $piece x1 x2
        if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
        } else {
          lappend merged $piece
        }
      }
      dict set straps $span $merged
    }

    dict for {span pieces} $straps {
      lassign $span y1 y2
      set west_join [list $strap_layer [$box xMin] $y1 [expr {[$box xMin] + $join_overlap}] $y2]
      set east_join [list $strap_layer [expr {[$box xMax] - $join_overlap}] $y1 [$box xMax] $y2]
      foreach side {west east} join [list $west_join $east_join] {
        lassign $join - x1 - x2 -
        if {$side eq "west"} {
          set strap   [list 0 $y1 $x2 $y2]
          set die_pin [list 0 $y1 $die_pin_size $y2]
        } else {
          set strap   [list $x1 $y1 $die_x $y2]
          set die_pin [list [expr {$die_x - $die_pin_size}] $y1 $die_x $y2]
        }
        odb::dbSBox_create $wire $layer {*}$strap STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$die_pin
        $bpin setPlacementStatus FIRM
        dict lappend strap_ends $net_name [list $side $y1 $y2]
        incr joins

        set reasons {}
        if {[lsearch -exact [lmap piece $pieces {expr {[lindex $piece 0] <= $x1 && $x2 <= [lindex $piece 1]}}] 1] < 0} {
          lappend reasons "is not on the pin, which runs x\
            [join [lmap piece $pieces {string cat [microns [lindex $piece 0]] - [microns [lindex $piece 1]]}] {, }]"
        }
        foreach obstruction $blockage {
          if {[overlaps $join $obstruction]} {
            lassign $obstruction - ox1 oy1 ox2 oy2
            lappend reasons "overlaps the $strap_layer obstruction\
              ([microns $ox1] [microns $oy1] [microns $ox2] [microns $oy2])"
            break
          }
        }
        if {[llength $reasons]} {
          lappend join_faults "[$inst getName] $net_name strap at y [microns $y1]-[microns $y2], $side end:\
            the join at x [microns $x1]-[microns $x2] [join $reasons { and }]"
        }
      }
    }
  }
}
fail_list "of $joins supply joins are not legal" $join_faults $out/supply_joins.rpt

# A ring ties the straps of each net together, as the chip's grid would:
# TopMetal1 spines in the west and east margins and a TopMetal2 bar in the
# south margin. check_power_grid takes a single source point from the die
# pins, so straps joined only through a block would read as unconnected.
set spine_layer [$tech findLayer TopMetal1]
set spine_via   [$tech findVia TopVia2EWNS]
set ring_width  [expr {round(10.0 * $dbu)}]
set ring_inset  [dict create VDD [expr {round(20.0 * $dbu)}] VSS [expr {round(36.0 * $dbu)}]]
set via_offset  [expr {round(1.0 * $dbu)}]

proc via_array {wire via x1 y1 x2 y2} {
  set center_x [expr {($x1 + $x2) / 2}]
  set center_y [expr {($y1 + $y2) / 2}]
  foreach dx [list -$::via_offset $::via_offset] {
    foreach dy [list -$::via_offset $::via_offset] {
      odb::dbSBox_create $wire $via [expr {$center_x + $dx}] [expr {$center_y + $dy}] NONE
    }
  }
}

foreach net_name {VDD VSS} {
  set wire  [lindex [[$block findNet $net_name] getSWires] 0]
  set ends  [dict get $strap_ends $net_name]
  set inset [dict get $ring_inset $net_name]
  set bar   [list $inset [expr {$inset + $ring_width}]]
  set top   [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 2}]]
  odb::dbSBox_create $wire $layer $inset [lindex $bar 0] [expr {$die_x - $inset}] [lindex $bar 1] STRIPE

  foreach side {west east} {
    if {$side eq "west"} {
      set x1 $inset
    } else {
      set x1 [expr {$die_x - $inset - $ring_width}]
    }
    set x2 [expr {$x1 + $ring_width}]
    odb::dbSBox_create $wire $spine_layer $x1 [lindex $bar 0] $x2 $top STRIPE
    via_array $wire $spine_via $x1 [lindex $bar 0] $x2 [lindex $bar 1]
    foreach end [lsearch -all -inline -index 0 $ends $side] {
      lassign $end - y1 y2
      via_array $wire $spine_via $x1 $y1 $x2 $y2
    }
  }
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
# Each block pin gets a die pin of its own shape on the die edge that it
# faces, straight across from it.
set signal_nets {}
foreach inst $instances {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      fail "$name has no net to a die pin"
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [lindex [pin_shapes $iterm] 0] pin_layer x1 y1 x2 y2
    set size [list [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]]]
    set center_x [expr {($x1 + $x2) / 2}]
    set center_y [expr {($y1 + $y2) / 2}]
    if {$x1 == [$box xMin]} {
      set location [list [expr {($x2 - $x1) / 2}] $center_y]
    } elseif {$x2 == [$box xMax]} {
      set location [list [expr {$die_x - ($x2 - $x1) / 2}] $center_y]
    } elseif {$y1 == [$box yMin]} {
      set location [list $center_x [expr {($y2 - $y1) / 2}]]
    } elseif {$y2 == [$box yMax]} {
      set location [list $center_x [expr {$die_y - ($y2 - $y1) / 2}]]
    } else {
      fail "$name does not lie on the block outline"
      continue
    }
    place_pin -pin_name [$bterm getName] -layer $pin_layer -pin_size $size \
      -location [lmap value $location {microns $value}]
    lappend signal_nets $net
  }
}

set expected [expr {[llength $instances] * [llength [lsearch -all -inline -not -regexp \
  [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]}]
if {[llength $signal_nets] != $expected || $expected == 0} {
  fail "[llength $signal_nets] signal nets have die pins, expected $expected"
}

# A die pin moved off its track would make a dogleg, which the trial does
# not expect.
foreach net $signal_nets {
  set bterm [lindex [$net getBTerms] 0]
  set iterm [lindex [$net getITerms] 0]
  set die_box   [[lindex [$bterm getBPins] 0] getBBox]
  lassign [lindex [pin_shapes $iterm] 0] - x1 y1 x2 y2
  if {!(([$die_box yMin] == $y1 && [$die_box yMax] == $y2) || ([$die_box xMin] == $x1 && [$die_box xMax] == $x2))} {
    fail "die pin [$bterm getName] is not straight across from its block pin"
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5

set violations ""
if {[run_step "global route" {global_route -verbose}] &&
    [run_step "detailed route" [list detailed_route -output_drc $out/route_drc.rpt -verbose 1]]} {
  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    fail "detailed route left $violations violations, see $out/route_drc.rpt"
  }
}

# -----------------------------------------------------------------------------
# Deliberate open
# -----------------------------------------------------------------------------
# With TRIAL_BREAK_NET set, that net's wire is replaced by a straight wire
# on the pin layer from die pin to block pin with a 1 um gap in the middle,
# so that both pins are touched and the open check must still find it.
if {$::env(TRIAL_BREAK_NET) ne ""} {
  set net [$block findNet $::env(TRIAL_BREAK_NET)]
  if {$net eq "NULL" || [lsearch $signal_nets $net] < 0} {
    error "TRIAL_BREAK_NET $::env(TRIAL_BREAK_NET) is not a trial signal net"
  }
  set die_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  lassign [lindex [pin_shapes [lindex [$net getITerms] 0]] 0] pin_layer x1 y1 x2 y2
  set from [list [$die_box xCenter] [$die_box yCenter]]
  set to   [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set half [expr {round(0.5 * $dbu)}]
  set axis [expr {[lindex $from 1] == [lindex $to 1] ? 0 : 1}]
  set middle [expr {([lindex $from $axis] + [lindex $to $axis]) / 2}]
  set step [expr {[lindex $to $axis] > [lindex $from $axis] ? $half : -$half}]
  set gap_start [lreplace $from $axis $axis [expr {$middle - $step}]]
  set gap_end   [lreplace $from $axis $axis [expr {$middle + $step}]]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $pin_layer] ROUTED
  $encoder addPoint {*}$from
  $encoder addPoint {*}$gap_start
  $encoder newPath [$tech findLayer $pin_layer] ROUTED
  $encoder addPoint {*}$gap_end
  $encoder addPoint {*}$to
  $encoder end
  puts "Broke [$net getName]: gap at ([microns [lindex $gap_start 0]], [microns [lindex $gap_start 1]])\
    to ([microns [lindex $gap_end 0]], [microns [lindex $gap_end 1]])"
}

# -----------------------------------------------------------------------------
# Open check
# -----------------------------------------------------------------------------
# A net is joined when its routed shapes, merged by touch on each layer and
# through each via, form one group that touches both its die pin and its
# block pin.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set group {}
        foreach box [$via getBoxes] {
          lappend group [list [[$box getTechLayer] getName] \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
        lappend shapes $group
      } else {
        lappend shapes [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

proc group_root {parents node} {
  while {[lindex $parents $node] != $node} {
    set node [lindex $parents $node]
  }
  return $node
}

proc open_reason {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no routed wire"
  }
  set shapes [wire_shapes $wire]
  if {[llength $shapes] == 0} {
    return "routed wire has no shapes"
  }
  set die_box   [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set die_pin   [list [[$die_box getTechLayer] getName] [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set block_pin [pin_shapes [lindex [$net getITerms] 0]]

  set count   [llength $shapes]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $shapes $i] {
        foreach b [lindex $shapes $j] {
          if {[touches $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        lset parents [group_root $parents $i] [group_root $parents $j]
      }
    }
  }

  set at_die   {}
  set at_block {}
  for {set i 0} {$i < $count} {incr i} {
    foreach box [lindex $shapes $i] {
      if {[touches $box $die_pin]} {
        lappend at_die [group_root $parents $i]
      }
      foreach pin $block_pin {
        if {[touches $box $pin]} {
          lappend at_block [group_root $parents $i]
        }
      }
    }
  }
  if {[llength $at_die] == 0} {
    return "no wire reaches the die pin"
  }
  if {[llength $at_block] == 0} {
    return "no wire reaches the block pin"
  }
  foreach root [lsort -unique $at_die] {
    if {$root in $at_block} {
      return ""
    }
  }
  return "the wire at the die pin and the wire at the block pin are not joined ($count shapes)"
}

set open_nets {}
foreach net $signal_nets {
  set reason [open_reason $net]
  if {$reason ne ""} {
    lappend open_nets "[$net getName]: $reason"
  }
}
set opens [llength $open_nets]
fail_list "of [llength $signal_nets] signal nets are open" $open_nets $out/opens.rpt

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set grid_results {}
foreach net_name {VDD VSS} {
  set messages ""
  set status [catch {tee -variable messages \
    [list check_power_grid -net $net_name -error_file $out/${net_name}_grid.rpt]} message]
  set findings  [regexp -all -line -inline {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $messages]
  set shapes    [llength [lsearch -all $findings {*PSM-0038*}]]
  set unjoined  [lmap line [lsearch -all -inline $findings {*PSM-0039*}] {
    regsub {^.*Unconnected instance (\S+) .*$} $line {\1}
  }]
  set others    [lsearch -all -inline -not $findings {*PSM-003[89]*}]
  if {$status && [llength $others] == 0} {
    lappend others $message
  }
  if {$status || [llength $findings]} {
    dict set grid_results $net_name FAIL
    fail "check_power_grid -net $net_name: $shapes unconnected shapes, unconnected instance pins\
      [expr {[llength $unjoined] ? [join $unjoined {, }] : {none}}]. [join $others {. }]"
  } else {
    dict set grid_results $net_name pass
  }
}

write_db $out/chip_trial.odb

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $out/report.txt w]
puts $report "# Generated by scripts/chip_trial.tcl"
puts $report [format "%-22s %s" abstract $abstract]
puts $report [format "%-22s %s x %s um" die [microns $die_x] [microns $die_y]]
foreach inst $instances {
  set box [$inst getBBox]
  puts $report [format "%-22s %s %s at (%s, %s) %s" "instance [$inst getName]" [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]
}
puts $report [format "%-22s %d" "signal nets" [llength $signal_nets]]
puts $report [format "%-22s %d" "supply joins" $joins]
puts $report [format "%-22s %s" "router violations" [expr {$violations eq "" ? "not run" : $violations}]]
dict for {net_name result} $grid_results {
  puts $report [format "%-22s %s" "power grid $net_name" $result]
}
puts $report [format "%-22s %d" opens $opens]
puts $report [format "%-22s %d s" "run time" [expr {[clock seconds] - $start}]]
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report [format "%-22s %s" result [expr {[llength $failures] ? "FAIL ([llength $failures] findings)" : "PASS"}]]
close $report
puts [exec cat $out/report.txt]

if {[llength $failures]} {
  exit 1
}

# -----------------------------------------------------------------------------
# clock_trim.tcl: leaf-group padding on extracted clock arrivals
# -----------------------------------------------------------------------------
# The clock plan balances its branches on placement estimates, which left
# the top's registers at a mean of 2.73 ns and its sample-buffer SRAMs at
# 2.03 ns against the partitions' 2.88 to 2.99 ns once extracted (run 16).
# Here each leaf group (the registers behind one clock gate, those on a
# tap's own tree, each SRAM clock pin, each partition) is padded towards
# the latest group's mean at the slow corner. An SRAM is padded to
# sram_clock_lead before it, so that its read path keeps its margin.

set trim_block [ord::get_db_block]
set trim_dbu   [$trim_block getDbUnitsPerMicron]
set trim_pad   [[ord::get_db] findMaster $clock_pad_buffer]

proc trim_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set pin [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [$inst getLocation] x y
    return [list [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}] [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that roots a sink's leaf group: the first one upstream that a
# clock gate or a tap drives, or that is named as a tap.
proc trim_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[string match clk_tap_* [$net getName]]} {
      return $net
    }
    set driver [trim_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  return "NULL"
}

# Puts count pads between a net's driver and the given loads.
set ::trim_pads 0
proc trim_pad_loads {loads count x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $::trim_pad "clk_trim_$::trim_pads"]
    $inst setLocation [expr {$x + 2 * $k * $::trim_dbu}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clk_trim_${::trim_pads}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set net $output
    incr ::trim_pads
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Mean slow-corner arrival of each group, and the loads where its pads go
proc trim_groups {budget} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums   [dict create]
  set counts [dict create]
  set loads  [dict create]
  dict for {pin corners} $pins {
    set iterm  [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::lockup_latch} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    set root [trim_root $iterm]
    if {$root eq "NULL"} {
      continue
    }
    set key group:[$root getName]
    if {![dict exists $loads $key]} {
      dict set loads $key [lmap load [$root getITerms] {
        if {[$load isOutputSignal]} continue
        set load
      }]
    }
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $time : $time}]
    dict incr counts $key
  }

  # Partitions and SRAMs, whose clock pins the register measure leaves out.
  # A partition counts with its latency budget behind the pin.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach term {clk A_CLK B_CLK} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::get_port_pin_error pin [$inst getName]/$term]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set time [sta::time_sta_ui [dict get $arrival clk slow]]
      if {[$master getName] eq $::partition_master} {
        set key partition:[$inst getName]
        set time [expr {$time + $budget}]
        set driver [trim_driver [$iterm getNet]]
        dict set loads $key [list [[$driver getInst] findITerm A]]
      } else {
        set key sram:[$inst getName]/$term
        dict set loads $key [list $iterm]
      }
      dict set sums $key $time
      dict set counts $key 1
    }
  }
  set groups [dict create]
  dict for {key sum} $sums {
    dict set groups $key [list [expr {$sum / [dict get $counts $key]}] [dict get $counts $key] [dict get $loads $key]]
  }
  return $groups
}

set handle [open $::env(PARTITION_LATENCY_FILE)]
set trim_budget [string trim [read $handle]]
close $handle

set groups [trim_groups $trim_budget]
set latest [tcl::mathfunc::max {*}[lmap {key entry} $groups {lindex $entry 0}]]
set report [open $reports/eco_clock_trim.rpt w]
puts $report [format "%-56s %6s %8s %8s %5s" group sinks mean target pads]
dict for {key entry} $groups {
  lassign $entry mean count loads
  set target [expr {[string match sram:* $key] ? $latest - $sram_clock_lead : $latest}]
  set pads [expr {int(floor(($target - $mean) / $clock_pad_delay + 0.5))}]
  set pads [expr {max(0, $pads)}]
  puts $report [format "%-56s %6d %8.3f %8.3f %5d" $key $count $mean $target $pads]
  if {$pads && [llength $loads]} {
    lassign [trim_centre [lindex $loads 0]] x y
    trim_pad_loads $loads $pads $x [expr {$y + 4 * $trim_dbu}]
  }
}
close $report
puts "Clock trim: $::trim_pads pads, latest group mean [format %.3f $latest] ns"
puts [exec cat $reports/eco_clock_trim.rpt]

# The pads move whole groups against each other by up to 0.9 ns, and the
# slow-corner estimate that repair reads overstates data delay at the top.
# Hold is therefore repaired with 0.15 ns to spare: with 0.06 ns run 18
# missed by 0.178 ns between two padded groups, and 0.25 ns flagged 4,035
# endpoints and stopped at the buffer limit (RSZ-0060).
set eco_hold_margin  0.15
set eco_hold_buffers 10

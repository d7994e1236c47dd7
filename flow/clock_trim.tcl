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

# Removes the last pad of a group's chain, the one that drives its loads.
proc trim_unpad {pads} {
  set block [ord::get_db_block]
  set pad [lindex $pads end]
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $pad} continue
    set iterm
  }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  lrange $pads 0 end-1
}

# The loads at the end of a group's chain
proc trim_chain_loads {pads loads} {
  if {![llength $pads]} {
    return $loads
  }
  set pad [lindex $pads end]
  lmap iterm [[[$pad findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $pad} continue
    set iterm
  }
}

# Adds count pads at the end of a group's chain and returns the chain.
proc trim_extend {pads loads count} {
  set first $::trim_pads
  set end_loads [trim_chain_loads $pads $loads]
  if {[llength $pads]} {
    lassign [[lindex $pads end] getLocation] x y
    set y [expr {$y + 4 * $::trim_dbu}]
  } else {
    lassign [trim_centre [lindex $end_loads 0]] x y
    set y [expr {$y + 4 * $::trim_dbu}]
  }
  trim_pad_loads $end_loads $count $x $y
  for {set k $first} {$k < $::trim_pads} {incr k} {
    lappend pads [[ord::get_db_block] findInst "clk_trim_$k"]
  }
  return $pads
}

# The chain of pads ahead of a group's loads, first pad first
proc trim_chain {loads} {
  set inst [[lindex $loads 0] getInst]
  set chain {}
  if {[string match clk_trim_* [$inst getName]]} {
    while {$inst ne ""} {
      lappend chain $inst
      set next ""
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[string match clk_trim_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set next [$iterm getInst]
        }
      }
      set inst $next
    }
    return $chain
  }
  set net [[lindex $loads 0] getNet]
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq "" || ![string match clk_trim_* [[$driver getInst] getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A later stage reads only the procedures above
if {[info exists trim_procs_only]} {
  return
}

set handle [open $::env(PARTITION_LATENCY_FILE)]
set trim_budget [string trim [read $handle]]
close $handle

# The targets come from the extraction. A pad's own delay depends on where
# legalization puts it: 0.11 to 0.25 ns a pad at the slow corner in run 18,
# where pads counted at clock_pad_delay overshot the configuration
# registers' groups by up to 0.66 ns. Each group's padding is therefore
# also measured on placement estimates, before and after, and corrected by
# a pad at a time until the change lies within 0.6 pads of the one wanted.
set groups [trim_groups $trim_budget]
set latest [tcl::mathfunc::max {*}[lmap {key entry} $groups {lindex $entry 0}]]
estimate_parasitics -placement
set estimated [trim_groups $trim_budget]

# Clock sinks far from their driver
# Registers that legalization left on a corridor row share a leaf net with
# others in the west region, and the wire between them broke the clock slew
# limit at the typical corner (218 ps against 150 ps over 1,140 um, run 19).
# Every non-buffer load farther than clock_sink_reach from its driver moves
# behind a buffer at the centre of those loads. The pads below then count
# its delay in.
set clock_sink_reach 600.0
set reach_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set reach_count 0
foreach net [$trim_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [trim_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [trim_centre $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm eq $driver || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
      continue
    }
    lassign [trim_centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_reach * $trim_dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [trim_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set inst [odb::dbInst_create $trim_block $reach_buffer "clk_reach_$reach_count"]
  set output [odb::dbNet_create $trim_block "clk_reach_${reach_count}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  puts "Clock reach: [llength $far] loads of [$net getName] behind clk_reach_$reach_count"
  incr reach_count
}

set wanted [dict create]
set chains [dict create]
dict for {key entry} $groups {
  lassign $entry mean count loads
  set target [expr {[string match sram:* $key] ? $latest - $sram_clock_lead : $latest}]
  dict set wanted $key [expr {$target - $mean}]
  set pads [expr {max(0, int(floor(($target - $mean) / $clock_pad_delay + 0.5)))}]
  dict set chains $key {}
  if {$pads && [llength $loads] && [dict exists $estimated $key]} {
    dict set chains $key [trim_extend {} $loads $pads]
  }
}
legalize

set changes [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set now [trim_groups $trim_budget]
  set corrected 0
  dict for {key pads} $chains {
    if {![dict exists $now $key] || ![dict exists $estimated $key]} {
      continue
    }
    set change [expr {[lindex [dict get $now $key] 0] - [lindex [dict get $estimated $key] 0]}]
    dict set changes $key $change
    set step [expr {[llength $pads] ? max($change / [llength $pads], 0.08) : $clock_pad_delay}]
    set error [expr {$change - [dict get $wanted $key]}]
    if {$error > 0.6 * $step && [llength $pads]} {
      dict set chains $key [trim_unpad $pads]
      incr corrected
    } elseif {$error < -0.6 * $step && [dict get $wanted $key] > 0.6 * $step} {
      dict set chains $key [trim_extend $pads [lindex [dict get $groups $key] 2] 1]
      incr corrected
    }
  }
  puts "Clock trim round $round: $corrected groups corrected by a pad"
  if {!$corrected} {
    break
  }
  legalize
}

set report [open $reports/eco_clock_trim.rpt w]
puts $report [format "%-56s %6s %8s %8s %5s %8s" group sinks mean target pads change]
set total 0
dict for {key entry} $groups {
  lassign $entry mean count loads
  set target [expr {$mean + [dict get $wanted $key]}]
  set pads [llength [dict get $chains $key]]
  incr total $pads
  set change [expr {[dict exists $changes $key] ? [dict get $changes $key] : 0.0}]
  puts $report [format "%-56s %6d %8.3f %8.3f %5d %8.3f" $key $count $mean $target $pads $change]
}
close $report
puts "Clock trim: $total pads, latest group mean [format %.3f $latest] ns"
puts [exec cat $reports/eco_clock_trim.rpt]

# The pads move whole groups against each other by up to 0.9 ns, and the
# slow-corner estimate that repair reads overstates data delay at the top.
# Hold is therefore repaired with 0.15 ns to spare: with 0.06 ns run 18
# missed by 0.178 ns between two padded groups, and 0.25 ns flagged 4,035
# endpoints and stopped at the buffer limit (RSZ-0060).
set eco_hold_margin  0.15
set eco_hold_buffers 10

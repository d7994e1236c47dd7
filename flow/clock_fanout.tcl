# -----------------------------------------------------------------------------
# clock_fanout.tcl: split clock buffers over the fanout limit
# -----------------------------------------------------------------------------
# The tree builder can leave a buffer with more loads than it was given
# (16 behind one clock gate in run 16), against the kit's fanout limit of
# 8. Such a buffer gets a twin on the same input, which takes the eastern
# half of its loads. A twin adds a load to its input net, so the split is
# repeated until no buffer is over the limit.

proc clock_fanout_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set pin [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [$inst getLocation] x y
    return [list [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}] [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::clock_twins 0

proc split_clock_fanout {max_loads} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set split 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [clock_fanout_centre $iterm] x y
          lappend loads [list $x $iterm]
        }
      }
      if {[llength $loads] <= $max_loads} {
        continue
      }

      set loads [lsort -integer -index 0 $loads]
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
      set twin [odb::dbInst_create $block [$inst getMaster] "clkbuf_twin_$::clock_twins"]
      set twin_net [odb::dbNet_create $block "clknet_twin_$::clock_twins"]
      incr ::clock_twins
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      set xs {}
      set ys {}
      foreach entry $moved {
        set iterm [lindex $entry 1]
        lassign [clock_fanout_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $twin setPlacementStatus PLACED
      puts "Split [$inst getName]: [llength $moved] of [llength $loads] loads to [$twin getName]"
      incr split
    }
    if {!$split} {
      return
    }
  }
  utl::warn FLW 81 "clock buffers still over $max_loads loads after six rounds of splitting"
}

# -----------------------------------------------------------------------------
# Gated groups
# -----------------------------------------------------------------------------
# The tree builder balances a gate's tree against the free registers only
# coarsely. The accumulator's value gate, whose registers sit beside the
# SRAMs, came out 0.18 ns ahead of the partition's other registers once
# routed (run 31). Each group behind a clock gate whose mean slow-corner
# arrival lies more than 0.6 pads before the mean of every register gets
# pad buffers ahead of the gate. Each round pads two thirds of the gap, so
# that a pad slower than estimated cannot overshoot.

proc clock_group_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set ::clock_gate_pads 0

proc balance_clock_gates {pad_master pad_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $pad_master]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set sums [dict create]
    set counts [dict create]
    set total 0.0
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners slow]]
      set total [expr {$total + $time}]
      set gate [clock_group_root [sta::sta_to_db_pin $pin]]
      if {$gate eq "" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
      }
      dict set sums $gate [expr {[dict exists $sums $gate] ? [dict get $sums $gate] + $time : $time}]
      dict incr counts $gate
    }
    set target [expr {$total / [dict size $pins]}]

    set padded 0
    dict for {gate sum} $sums {
      set mean [expr {$sum / [dict get $counts $gate]}]
      set gap [expr {$target - $mean}]
      if {$gap < 0.6 * $pad_delay} {
        continue
      }
      set count [expr {max(1, int(0.67 * $gap / $pad_delay))}]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      $clock_pin disconnect
      lassign [clock_fanout_centre $clock_pin] x y
      for {set k 0} {$k < $count} {incr k} {
        set pad [odb::dbInst_create $block $master "clkbuf_gate_pad_$::clock_gate_pads"]
        set output [odb::dbNet_create $block "clknet_gate_pad_$::clock_gate_pads"]
        $output setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $output
        $pad setLocation $x [expr {$y + 4 * $dbu * ($k + 1)}]
        $pad setPlacementStatus PLACED
        set net $output
        incr ::clock_gate_pads
      }
      $clock_pin connect $net
      puts [format "Clock gate %s: %.3f ns against %.3f ns, %d pads" [$gate getName] $mean $target $count]
      incr padded
    }
    if {!$padded} {
      return
    }
    legalize
  }
}

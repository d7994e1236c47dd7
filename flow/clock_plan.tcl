# -----------------------------------------------------------------------------
# clock_plan.tcl: the top's own clock structure
# -----------------------------------------------------------------------------
# A buffered trunk runs from the clk port along the corridor to the
# midpoint between the partitions' clk pins (specification 5), and splits
# there into a branch to each partition's clk pin, ending in a dedicated
# buffer, and a branch to the west and to the east cluster, ending in a
# tap from which the tree builder clocks the cluster. Each branch is then
# padded until the clusters' mean register latency and every partition's
# clk pin arrival plus the partition's latency budget agree at the slow
# corner.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $::env(PARTITION_LATENCY_FILE)]
set partition_budget [string trim [read $handle]]
close $handle
if {![string is double -strict $partition_budget] || $partition_budget <= 0} {
  utl::error FLW 80 "no partition latency budget in $::env(PARTITION_LATENCY_FILE)"
}
puts "Partition latency budget: $partition_budget ns"

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set pin [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}] [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock buffer centred at (x, y) in microns, driven by net input; returns
# its output net, named after it.
proc clock_buffer {name master x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # A net named like an instance is lost in the SPEF's name map
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Points every spacing microns along a Manhattan path, the first at its
# start and the last at its end.
proc path_points {corners spacing} {
  set points {}
  set carried $spacing
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$spacing - $carried}]
    while {$at < $length} {
      set f [expr {$at / $length}]
      lappend points [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      set at [expr {$at + $spacing}]
    }
    set carried [expr {$length - ($at - $spacing)}]
  }
  set last [lindex $corners end]
  if {![llength $points] || [expr {abs([lindex $points end 0] - [lindex $last 0]) +
                                    abs([lindex $points end 1] - [lindex $last 1])}] > $spacing / 4} {
    lappend points $last
  } else {
    lset points end $last
  }
  return $points
}

# A chain of buffers along the path, driven by net input; returns the
# last buffer's output net.
proc buffer_chain {prefix master corners spacing input} {
  set net $input
  set index 0
  foreach point [path_points $corners $spacing] {
    set net [clock_buffer "${prefix}_$index" $master {*}$point $net]
    incr index
  }
  return $net
}

# The tree builder can split a clock gate's registers over a clone of the
# gate, and leave the clone's clock pin open: five threshold registers had
# no clock (run 31). Each such clone joins its original's clock net.
proc connect_cloned_gates {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] match original_name]} {
      utl::error FLW 82 "clock gate [$inst getName] has no clock and is no clone"
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 83 "clock gate [$inst getName] has no clock, nor has its original"
    }
    [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
    puts "Connected the clock pin of [$inst getName] to [[[$original findITerm CLK] getNet] getName]"
  }
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set port_box [[lindex [$clk_port getBPins] 0] getBBox]
set port_x   [expr {double([$port_box xMax]) / $dbu}]
set port_y   [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

set pin_points {}
foreach partition $partitions {
  lappend pin_points [iterm_centre [$partition findITerm clk]]
}
set mid_x [expr {([lindex $pin_points 0 0] + [lindex $pin_points end 0]) / 2.0 / $dbu}]

# Lockup latches move from their segment's clock to the branch of the
# partition beside them. Each passes its bit on the falling edge, so the
# partition's own latency is of no concern to it.
set latches [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} {
    continue
  }
  set iterm [$inst findITerm GATE_N]
  lassign [iterm_centre $iterm] x y
  set nearest 0
  foreach point $pin_points index [lsearch -all $pin_points *] {
    if {abs([lindex $point 0] - $x) < abs([lindex $pin_points $nearest 0] - $x)} {
      set nearest $index
    }
  }
  $iterm disconnect
  dict lappend latches $nearest $iterm
}
foreach partition $partitions {
  [$partition findITerm clk] disconnect
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Placement leaves a clock gate beside its enable logic, which for some of
# the configuration's gates is in the west cluster while their registers
# are in the east, so the gated net crossed the die unbuffered (sinks at
# 6.9 ns against a mean of 4.7 ns). Each gate whose registers lie within
# one region moves to their centre.
set moved_gates 0
set spread_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [iterm_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [um $clock_gate_span]} {
    lappend spread_gates $inst
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [iterm_centre [$inst findITerm GCLK]] gx gy
  if {abs($gx - $cx) + abs($gy - $cy) > [um 50]} {
    $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    incr moved_gates
  }
}
puts "Moved $moved_gates clock gates to their registers"

# A gate whose registers stand in both clusters gets a copy in the cluster
# that its own placement is not in, which takes the registers there.
set split [um $mid_x]
foreach inst $spread_gates {
  lassign [iterm_centre [$inst findITerm GCLK]] gx gy
  set home [expr {$gx < $split}]
  set gated [[$inst findITerm GCLK] getNet]
  set away {}
  foreach iterm [$gated getITerms] {
    lassign [iterm_centre $iterm] x y
    if {[$iterm getInst] ne $inst && ($x < $split) != $home} {
      lappend away $iterm
    }
  }
  if {![llength $away]} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
  foreach pin {GATE SCE CLK} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block "[$gated getName]_copy"]
  [$copy findITerm GCLK] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $away {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $copy setPlacementStatus PLACED
  puts "Copied clock gate [$inst getName] for [llength $away] registers"
}

# A copy's enable and test inputs come from the other cluster, across the
# die, so those nets are repaired again (an enable net of 1 pF with a slew
# of 5.9 ns in run 17).
if {[llength $spread_gates]} {
  legalize
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 {*}$wire_length_limit
  legalize
}

# -----------------------------------------------------------------------------
# Trunk and branches
# -----------------------------------------------------------------------------
# Registers, clock gates and SRAMs are split into a west and an east
# cluster at the trunk's midpoint, and each cluster's branch ends in a tap
# at its sinks' centre. The tree builder's own tree across the die had
# left clock wires of 1.5 mm unbuffered (1.5 ns a stage), and its gates'
# nets up to 2.4 ns behind the registers' mean.
set sinks [dict create west {} east {}]
foreach iterm [$clk_net getITerms] {
  lassign [iterm_centre $iterm] x y
  dict lappend sinks [expr {$x < $split ? "west" : "east"}] $iterm
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

set trunk_x [expr {$port_x + 10.0}]
set mid_net [buffer_chain clk_trunk $clock_trunk_buffer \
  [list [list $trunk_x $port_y] [list $trunk_x $clock_trunk_y] [list $mid_x $clock_trunk_y]] \
  $clock_spacing $clk_net]

# Each branch's first input pin, where its padding goes
set branch_heads [dict create]

foreach cluster {west east} {
  set xs {}
  set ys {}
  foreach iterm [dict get $sinks $cluster] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set tap [buffer_chain clk_$cluster $clock_branch_buffer \
    [list [list $mid_x $clock_trunk_y] [list $cx $clock_trunk_y] [list $cx $cy]] $clock_spacing $mid_net]
  $tap rename clk_tap_$cluster
  foreach iterm [dict get $sinks $cluster] {
    $iterm connect $tap
  }
  dict set branch_heads $cluster [list [[$block findInst clk_${cluster}_0] findITerm A]]
  puts [format "Clock branch %s: tap at (%.0f, %.0f), %d sinks" $cluster $cx $cy [llength [dict get $sinks $cluster]]]
}

foreach partition $partitions point $pin_points index [lsearch -all $partitions *] {
  set px [expr {double([lindex $point 0]) / $dbu}]
  set py [expr {double([lindex $point 1]) / $dbu}]
  # The dedicated buffer stands below the partition's keep-out ring.
  set by [expr {$py - 16.0}]
  set feed [buffer_chain clk_partition${index} $clock_branch_buffer \
    [list [list $mid_x $clock_trunk_y] [list $px $clock_trunk_y] [list $px [expr {$by - 8.0}]]] \
    $clock_spacing $mid_net]
  set pin_net [clock_buffer clk_partition${index}_driver $clock_partition_buffer $px $by $feed]
  [$partition findITerm clk] connect $pin_net
  if {[dict exists $latches $index]} {
    foreach iterm [dict get $latches $index] {
      $iterm connect $feed
    }
  }
  dict set branch_heads partition$index [list [[$block findInst clk_partition${index}_0] findITerm A]]
}

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------
# The tree builder builds the taps' trees and one behind each clock gate.
# It splits its net list at spaces, so the names go in without Tcl's
# braces.
set leaf_nets {clk_tap_west clk_tap_east}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}

set_placement_padding -global -left 1 -right 1
legalize
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -repair_clock_nets -apply_ndr none {*}$cts_extra_arguments

connect_cloned_gates
split_clock_fanout $clock_max_loads
legalize

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
set ::clock_tree_built 1

# Mean slow-corner latency of each branch's sinks, in ns
proc branch_latencies {partitions budget split} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set sums [dict create west 0.0 east 0.0]
  set counts [dict create west 0 east 0]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq $::lockup_latch} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set cluster [expr {$x < $split ? "west" : "east"}]
    dict set sums $cluster [expr {[dict get $sums $cluster] + [sta::time_sta_ui [dict get $corners slow]]}]
    dict incr counts $cluster
  }
  set found [dict create]
  foreach cluster {west east} {
    dict set found $cluster [expr {[dict get $sums $cluster] / [dict get $counts $cluster]}]
  }
  foreach partition $partitions index [lsearch -all $partitions *] {
    set pin [sta::get_port_pin_error pin [$partition getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set found partition$index [expr {[sta::time_sta_ui [dict get $arrival clk slow]] + $budget}]
  }
  return $found
}

# Puts count pad buffers ahead of a branch's first input pins.
set ::clock_pads 0
proc pad_branch {heads count master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $heads 0] getNet]
  lassign [iterm_centre [lindex $heads 0]] x y
  foreach iterm $heads {
    $iterm disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set net [clock_buffer "clk_pad_$::clock_pads" $master [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu + 2.0 * ($k + 1)}] $net]
    incr ::clock_pads
  }
  foreach iterm $heads {
    $iterm connect $net
  }
}

set pad_delay 0.12

# Within each cluster, the registers that the tree builder hangs straight
# on the tap (its _regs net) come about 0.5 ns before those behind clock
# gates, so their tree's root is padded first.
proc direct_and_gated {cluster split} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set direct {}
  set gated {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq $::lockup_latch} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    if {($x < $split) != ($cluster eq "west")} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {[string match *clk_tap_${cluster}_regs [[$iterm getNet] getName]]} {
      lappend direct $time
    } else {
      lappend gated $time
    }
  }
  if {![llength $direct] || ![llength $gated]} {
    return {0 0}
  }
  list [expr {[tcl::mathop::+ {*}$direct] / [llength $direct]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
}

foreach cluster {west east} {
  set root [$block findNet clk_tap_${cluster}_regs]
  if {$root eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] findITerm A]
    }
  }
  for {set round 0} {$round < 3 && $driver ne ""} {incr round} {
    lassign [direct_and_gated $cluster $split] direct gated
    set gap [expr {$gated - $direct}]
    set count [expr {$gap < $pad_delay ? 0 : max(1, int(0.67 * $gap / $pad_delay))}]
    puts [format "Clock balance %s registers on the tap: %.3f ns, behind gates %.3f ns, %d pads" \
      $cluster $direct $gated $count]
    if {!$count} {
      break
    }
    pad_branch [list $driver] $count $clock_pad_buffer
    legalize
  }
}

# Each round pads about two thirds of each branch's gap, so that a pad
# that is slower than estimated cannot overshoot, and stops when every
# gap is under one pad.
for {set round 0} {$round < 6} {incr round} {
  set latency [branch_latencies $partitions $partition_budget $split]
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  set padded 0
  dict for {branch value} $latency {
    set gap [expr {$target - $value}]
    set count [expr {$gap < $pad_delay ? 0 : max(1, int(0.67 * $gap / $pad_delay))}]
    puts [format "Clock balance round %d: %-11s %.3f ns, %d pads" $round $branch $value $count]
    if {$count > 0} {
      pad_branch [dict get $branch_heads $branch] $count $clock_pad_buffer
      incr padded $count
    }
  }
  if {!$padded} {
    break
  }
  legalize
}
set latency [branch_latencies $partitions $partition_budget $split]
dict for {branch value} $latency {
  puts [format "Clock balance: %-11s %.3f ns" $branch $value]
}

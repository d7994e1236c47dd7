# -----------------------------------------------------------------------------
# flat_timing.tcl: flat timing of the top with every partition
# -----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FLAT TIMING FAIL: [setting FLAT_MODE func] [setting FLAT_CORNER slow]: $message"
  exit 1
}

# Returns what a script reports. OpenSTA's with_output_to_variable runs it
# in its own scope and drops its errors, so it is not used.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop $result
  }
  return $text
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set mode        [setting FLAT_MODE func]
set corner      [setting FLAT_CORNER slow]
set stage       [setting FLAT_STAGE final]
set clocks      [setting FLAT_CLOCKS propagated]
set top         hop_estimator
set partition   correlator

set top_netlist       [setting FLAT_TOP_NETLIST build/$top/6_final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/$partition/6_final.v]
set top_spef          [setting FLAT_TOP_SPEF build/$top/6_final.spef]
set partition_spef    [setting FLAT_PARTITION_SPEF build/$partition/6_final.spef]
set out               [setting FLAT_OUT build/checks/flat_timing]/${mode}_$corner
file mkdir $out

set parasitics  [file tail $top_spef]

if {$mode ni {func shift} || $corner ni {slow fast} || $clocks ni {propagated ideal}} {
  stop "unknown mode $mode, corner $corner or clocks $clocks"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Cells and SRAMs only: the partition is linked from its netlist, never
# from its abstract.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach file [list $top_netlist $partition_netlist] {
  if {![file exists $file]} {
    stop "missing netlist $file"
  }
}
set srams {}
foreach file [list $top_netlist $partition_netlist] {
  set channel [open $file]
  lappend srams {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]
  close $channel
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram [lsort -unique $srams] {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

set instances [lsort [lmap cell [get_cells * -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  stop "found [llength $instances] instances of $partition, not 4"
}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    stop "$instance is linked to a cell, not to the partition netlist"
  }
}

foreach file [list $top_spef $partition_spef] {
  if {![file exists $file]} {
    stop "missing parasitics $file"
  }
}
# Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance and the fast corner with 0.88 times, so both files are
# scaled the same way.
proc scaled_spef {file scale} {
  set scaled $::out/[file rootname [file tail $file]]_[file tail [file dirname $file]]_$::corner.spef
  set input  [open $file]
  set output [open $scaled w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    stop "$file has no *C_UNIT 1 PF line to scale"
  }
  return $scaled
}
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
read_spef [scaled_spef $top_spef $capacitance_scale]
set partition_scaled [scaled_spef $partition_spef $capacitance_scale]
foreach instance $instances {
  read_spef -path $instance $partition_scaled
}
# A driver whose net has no load (the tree builder's dummy loads, a dead
# repair buffer) has no wire to extract, so only loaded nets count.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report: [string trim $annotation]"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    stop "unannotated driver $name is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}
puts "flat parasitics: $unannotated unannotated drivers, none with a load"


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Port budgets follow the built tree, as after clock tree synthesis.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set messages [capture { read_sdc constraints/${top}_$mode.sdc }]
foreach line [split $messages "\n"] {
  if {$line eq ""} {
    continue
  }
  # Each partition's rst_n pin is an endpoint only while the partition is
  # a cell. The bound is moved to its synchronizer below.
  if {[regexp {Warning \d+: .*'correlator_\d/rst_n' is not a valid endpoint} $line]} {
    continue
  }
  stop "constraints: $line"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's reset bound to each partition's rst_n pin, carried to the
# partition's own synchronizer in the same form as the top's constraint,
# which keeps the clock latency on both sides.
if {$mode eq "func"} {
  set partition_reset_pins [get_pins correlator_*/*reset_sync*.stage*_q_reg/RESET_B]
  set_max_delay [get_property [get_clocks clk] period] \
    -from [get_ports rst_n] -to $partition_reset_pins
  set_false_path -hold -from [get_ports rst_n] -to $partition_reset_pins
}

# The self-test loads one broadcast net heavily, a bad input that must fail.
if {[setting FLAT_SELFTEST 0]} {
  set loaded [get_nets -of_objects [get_pins correlator_3/broadcast_sample[0]]]
  set_load 2.0 $loaded
  puts "self-test: 2 pF on [get_full_name $loaded]"
}

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[$end path] pin]]]
    }
  }
  return $worst
}

set setup [worst max]
set hold  [worst min]
if {$setup eq "" || $hold eq ""} {
  stop "no constrained path"
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/hold.rpt

# -----------------------------------------------------------------------------
# Partition boundary
# -----------------------------------------------------------------------------
# Arrivals at a partition pin count, as the partition's own constraints
# do, from the mean clock arrival at that instance's registers. The pin
# is taken at the partition's first cell (inputs) or last cell (outputs),
# which is its port buffer, a few microns from the pin.
set budgets [dict create \
  func  {input_max 4.00 output_max 2.00} \
  shift {input_max 10.00 output_max 40.00}]
set input_max  [dict get $budgets $mode input_max]
set output_max [dict get $budgets $mode output_max]

set groups {
  broadcast       {input  {broadcast_*}}
  readout_request {input  {readout_enable readout_bank readout_address*}}
  readout_data    {output {readout_valid readout_data*}}
}

# With ideal clocks every register sees the edge at time zero.
proc instance_clock {instance} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$instance/" $name] == 0} {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    stop "no registers in $instance"
  }
  return [expr {$total / $count}]
}

proc leaf_pin {pin direction} {
  if {$direction eq "input"} {
    set near [get_fanout -from $pin -flat -pin_levels 1]
  } else {
    set near [get_fanin -to $pin -flat -pin_levels 1]
  }
  set leaves {}
  foreach candidate $near {
    if {[get_property $candidate direction] eq $direction && [string match "[get_name [get_cells -of_objects $pin]]/*" [get_full_name $candidate]]} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

proc arrival {pins side} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin arrival_${side}_$edge]
      if {$value ne "" && [string is double $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

set boundary_report [open $out/boundary.rpt w]
puts $boundary_report [format "%-14s %-16s %8s %8s %8s %8s %8s  %s" instance group clock setup hold late early worst_pin]
set misses 0
set boundary_setup ""
set boundary_hold ""
foreach instance $instances {
  set reference [instance_clock $instance]
  dict for {group entry} $groups {
    lassign $entry direction patterns
    set pins [get_pins [lmap pattern $patterns {string cat $instance/ $pattern}]]

    set group_setup [worst max -through $pins]
    set group_hold  [worst min -through $pins]
    foreach {name value} [list boundary_setup $group_setup boundary_hold $group_hold] {
      if {$value ne "" && ([set $name] eq "" || [lindex $value 0] < [lindex [set $name] 0])} {
        set $name $value
      }
    }

    # An output that the top leaves open carries no crossing.
    set late ""
    set early ""
    set worst_pin ""
    set unused 0
    foreach pin $pins {
      set leaves [leaf_pin $pin $direction]
      if {![llength $leaves] && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] == 1} {
        incr unused
        continue
      }
      set pin_late  [arrival $leaves max]
      set pin_early [arrival $leaves min]
      if {$pin_late eq "" || $pin_early eq ""} {
        stop "no arrival at [get_full_name $pin]"
      }
      set pin_late  [expr {$pin_late - $reference}]
      set pin_early [expr {$pin_early - $reference}]
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
        set worst_pin [get_full_name $pin]
      }
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
    }

    set limit [expr {$direction eq "input" ? $input_max : $output_max}]
    set verdict "met"
    if {$late eq "" || $late > $limit || $early < 0.0} {
      set verdict "MISSED"
      incr misses
    }
    puts $boundary_report [format "%-14s %-16s %8.3f %8s %8s %8s %8s  %s  budget %.2f, %s, %d pins open at the top" \
      $instance $group $reference [number [lindex $group_setup 0]] [number [lindex $group_hold 0]] \
      [number $late] [number $early] $worst_pin $limit $verdict $unused]
  }
}
close $boundary_report
set channel [open $out/boundary.rpt]
puts -nonewline [read $channel]
close $channel

foreach instance $instances {
  report_checks -path_delay max -through [get_pins $instance/*] -group_path_count 3 -format full_clock_expanded \
    -digits 3 >> $out/boundary_paths.rpt
}

# -----------------------------------------------------------------------------
# Boundary cones
# -----------------------------------------------------------------------------
# For each partition pin, the registers and ports that launch or capture
# it on either side, read by the lockstep target.
if {$mode eq "func"} {
  set register_cells [dict create]
  foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
  }

  proc kind {pin registers} {
    if {[string first "/" [get_full_name $pin]] < 0} {
      return port
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers [get_full_name $cell]]} {
      return register
    }
    return pin
  }

  set cones [open $out/boundary_cones.rpt w]
  puts $cones "# stage $stage mode $mode corner $corner clocks $clocks parasitics $parasitics"
  foreach instance $instances {
    dict for {group entry} $groups {
      lassign $entry direction patterns
      foreach pin [get_pins [lmap pattern $patterns {string cat $instance/ $pattern}]] {
        set name [get_name $pin]
        set fanin  [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
        set fanout [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
        foreach {side found} [list fanin $fanin fanout $fanout] {
          foreach end $found {
            set kind [kind $end $register_cells]
            set cell [expr {$kind eq "port" ? "port" : [get_property [get_cells -of_objects $end] ref_name]}]
            puts $cones "cone $instance $name $side $kind [get_full_name $end] $cell"
          }
          if {![llength $found]} {
            puts $cones "cone $instance $name $side none - -"
          }
        }
      }
    }
  }
  close $cones
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Insertion and skew are propagated arrivals without derates. Latches
# (lockup latches) are left out: they open half a cycle away.
if {$mode eq "func"} {
  unset_timing_derate
  set clock_report [open $out/clock_arrivals.rpt w]
  puts $clock_report "# stage $stage mode $mode corner $corner clocks $clocks parasitics $parasitics derates none"
  set port_arrival [capture { report_arrival [sta::get_port_pin [get_ports clk]] }]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $port_arrival -> clock_port]} {
    stop "no arrival at the clk port"
  }
  puts $clock_report "port clk $clock_port"
  foreach instance $instances {
    set leaves [leaf_pin [get_pins $instance/clk] input]
    puts $clock_report "partition_pin $instance [arrival $leaves min] [llength $leaves]"
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $clock_report "sink [get_full_name $pin] [get_property $pin arrival_max_rise] $cell"
  }
  close $clock_report
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set passed [expr {[lindex $setup 0] >= 0.0 && [lindex $hold 0] >= 0.0 && $misses == 0}]
set summary [format "flat %-5s %-4s setup %7s  hold %7s  boundary setup %7s hold %7s  budgets missed %d  (%s clocks, %s, %s)  %s" \
  $mode $corner [number [lindex $setup 0]] [number [lindex $hold 0]] [number [lindex $boundary_setup 0]] [number [lindex $boundary_hold 0]] $misses \
  $clocks $parasitics $stage [expr {$passed ? "PASS" : "FAIL"}]]
set channel [open $out/summary.txt w]
puts $channel $summary
puts $channel "worst setup endpoint [lindex $setup 1]"
puts $channel "worst hold endpoint [lindex $hold 1]"
close $channel
puts "worst setup endpoint [lindex $setup 1]"
puts "worst hold endpoint  [lindex $hold 1]"
puts $summary
exit [expr {$passed ? 0 : 1}]

# -----------------------------------------------------------------------------
# handoff_timing.tcl: boundary slack and clock sinks, flat or by model
# -----------------------------------------------------------------------------

proc stop {message} {
  puts "HANDOFF TIMING FAIL: $::env(HANDOFF_VIEW) $::env(HANDOFF_CORNER): $message"
  exit 1
}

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
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.4f $value]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set view      $::env(HANDOFF_VIEW)
set corner    $::env(HANDOFF_CORNER)
set top       hop_estimator
set partition correlator
set out       [open $::env(HANDOFF_OUT) w]

if {$view ni {flat model} || $corner ni {slow typ fast}} {
  stop "unknown view $view or corner $corner"
}
puts $out "# view $view corner $corner"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set netlists [list $::env(HANDOFF_TOP_NETLIST)]
if {$view eq "flat"} {
  set netlists [linsert $netlists 0 $::env(HANDOFF_PARTITION_NETLIST)]
}
set srams {}
foreach file $netlists {
  set channel [open $file]
  lappend srams {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]
  close $channel
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram [lsort -unique $srams] {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}
if {$view eq "model"} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach file $netlists {
  read_verilog $file
}
link_design $top

# Partition instances
set instances [lsort [lmap cell [get_cells * -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  stop "found [llength $instances] instances of $partition, not 4"
}
foreach instance $instances {
  set hierarchical [expr {[get_property [get_cells $instance] is_hierarchical] ? 1 : 0}]
  if {$hierarchical != ($view eq "flat")} {
    stop "$instance is linked to the wrong view"
  }
}

# Parasitics, scaled for the corner
read_spef $::env(HANDOFF_TOP_SPEF)
if {$view eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
  }
}

# Nets without loads (the tree builder's dummy loads) have nothing to
# extract and are passed over.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing} {
  stop "$missing loaded nets without parasitics"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
set messages [capture { read_sdc constraints/${top}_func.sdc }]
foreach line [split $messages "\n"] {
  if {$line eq ""} {
    continue
  }
  # Flat, each partition's rst_n pin is no endpoint, and the bound moves
  # to its synchronizer below.
  if {$view eq "flat" && [regexp {Warning \d+: .*'correlator_\d/rst_n' is not a valid endpoint} $line]} {
    continue
  }
  stop "constraints: $line"
}
set_propagated_clock [all_clocks]

# The reset bound, carried from each partition's rst_n pin to its
# synchronizer in the form that scripts/flat_timing.tcl uses.
if {$view eq "flat"} {
  set partition_reset_pins [get_pins correlator_*/*reset_sync*.stage*_q_reg/RESET_B]
  set_max_delay [get_property [get_clocks clk] period] \
    -from [get_ports rst_n] -to $partition_reset_pins
  set_false_path -hold -from [get_ports rst_n] -to $partition_reset_pins
}

# -----------------------------------------------------------------------------
# Boundary slack by pin
# -----------------------------------------------------------------------------
# Path classes
set classes {
  broadcast       {^broadcast_}
  readout_request {^readout_(enable|bank|address)}
  readout_data    {^readout_(valid|data)}
  scan            {^scan_(in|out)}
  reset           {^rst_n$}
}

proc class_of {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

# An input is measured at the partition's side of its net (the macro pin
# in the model), an output at the top's loads, so that every path counted
# crosses that pin and no other path does.
proc measured_pins {pin direction instance} {
  if {$direction eq "input" && $::view eq "model"} {
    return [list $pin]
  }
  set found {}
  foreach load [get_fanout -from $pin -flat -pin_levels 1] {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    set inside [string match "$instance/*" [get_full_name $load]]
    if {$inside == ($direction eq "input") && [get_full_name $load] ne [get_full_name $pin]} {
      lappend found $load
    }
  }
  return $found
}

# Slack at slow setup and fast hold
if {$corner ne "typ"} {
  set side [dict get {slow max fast min} $corner]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set name [get_name $pin]
      set class [class_of $name]
      if {$class eq ""} {
        continue
      }
      set direction [get_property $pin direction]
      set slack ""
      foreach point [measured_pins $pin $direction $instance] {
        set value [get_property $point slack_$side]
        if {[number $value] ne "-" && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      puts $out "slack $class $instance $name $direction $side [number $slack]"
    }
  }
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# Arrivals without derates, from the clock source. Each register clock pin
# and SRAM clock pin is put in the leaf group of the net that roots its
# tree: the first net upstream that a clock gate drives, that is named as
# a tap, or that enters a partition.
if {$view eq "flat"} {
  unset_timing_derate

  # Clock pin and partition pins
  set port_arrival [capture { report_arrival [sta::get_port_pin [get_ports clk]] }]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $port_arrival -> clock_port]} {
    stop "no arrival at the clk port"
  }
  puts $out "port clk $clock_port"

  foreach instance $instances {
    set arrival ""
    foreach leaf [measured_pins [get_pins $instance/clk] input $instance] {
      set value [get_property $leaf arrival_min_rise]
      if {$arrival eq "" || $value < $arrival} {
        set arrival $value
      }
    }
    puts $out "partition_pin $instance [number $arrival]"
  }

  # Register and SRAM clock pins
  set roots [dict create]
  proc root_of {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $::roots $name]} {
      return [dict get $::roots $name]
    }
    set root $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![string match clk_tap_* [get_name $net]] && [llength $drivers] == 1} {
      set cell [get_cells -of_objects $drivers]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
        set root [root_of [get_pins [get_full_name $cell]/A]]
      }
    }
    dict set ::roots $name $root
    return $root
  }

  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[number $early] eq "-" || [number $late] eq "-"} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    puts $out "sink [get_full_name $pin] $cell [number $early] [number $late] [root_of $pin]"
  }

  # Lockup latches are no sinks of the domain, but the top's Liberty view
  # counts them in its clock tree arcs.
  foreach pin [all_registers -level_sensitive -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts $out "latch [get_full_name $pin] $cell [number $early] [number $late]"
  }

  # Partition port registers
  foreach instance $instances {
    set cells [dict create]
    foreach pin [get_pins $instance/*] {
      set class [class_of [get_name $pin]]
      if {$class eq "" || $class eq "reset"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
      } else {
        set ends [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
      }
      foreach end $ends {
        set name [get_full_name $end]
        if {[string match "$instance/*" $name]} {
          dict set cells [get_full_name [get_cells -of_objects $end]] 1
        }
      }
    }
    foreach cell [dict keys $cells] {
      puts $out "port_register $instance $cell"
    }
  }
}

close $out
puts "handoff timing: $view $corner written to $::env(HANDOFF_OUT)"

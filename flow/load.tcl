# -----------------------------------------------------------------------------
# load.tcl: libraries, corners and checks shared by every stage
# -----------------------------------------------------------------------------
set design    $::env(DESIGN)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Technology and cells
# -----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Level settings come after the views, since the top sizes itself from
# the partition's.
source $::env(LEVEL_SETTINGS)

# A level may bound the length of a repaired wire, so that repair buffers
# long wires before their slew reaches the limit, and may name the moves of
# setup repair.
set wire_length_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
set setup_moves [expr {[info exists setup_repair_moves] ? [list -sequence $setup_repair_moves] : {}}]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# A stage loads both corners. The timing-model session loads one, because
# a view written with several loaded takes the slow clock-to-output.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
set cell_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# -----------------------------------------------------------------------------
# Parasitics by corner
# -----------------------------------------------------------------------------
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88 times, so the flow reads its extractions
# scaled the same way. The estimates follow too. A level may raise its
# slow-corner capacitance further (estimate_capacitance_slow) where long
# routed wires came out with more coupling than estimated. The fast
# corner's estimate takes another 0.8, the ratio of extracted to estimated
# capacitance on short nets (top, run 16), so that hold repair does not
# count on capacitance that extraction does not find.
set spef_capacitance_scale [dict create slow 1.12 typ 1.00 fast 0.88]

proc set_corner_rc {} {
  set handle [open $::platform/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach corner $::corners {
    set scale [dict get $::spef_capacitance_scale $corner]
    if {$corner eq "fast"} {
      set scale [expr {$scale * 0.8}]
    }
    if {$corner eq "slow" && [info exists ::estimate_capacitance_slow]} {
      set scale [expr {$scale * $::estimate_capacitance_slow}]
    }
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
        continue
      }
      set at [lsearch -exact $arguments -capacitance]
      if {$at >= 0} {
        incr at
        lset arguments $at [expr {[lindex $arguments $at] * $scale}]
      }
      $command {*}$arguments -corner $corner
      incr count
    }
    if {$count < 8} {
      utl::error FLW 3 "read only $count RC settings from $::platform/setRC.tcl"
    }
  }
}

# Reads an extraction for each loaded corner, scaled as sign-off scales it.
proc read_corner_spef {file} {
  foreach corner $::corners {
    set scale [dict get $::spef_capacitance_scale $corner]
    set scaled [file rootname $file]_$corner.spef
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
      utl::error FLW 4 "$file has no *C_UNIT 1 PF line to scale"
    }
    read_spef -corner $corner $scaled
  }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
# Stages read the functional constraints with both scan controls free,
# while reports and timing views hold them low as sign-off does.
if {![info exists ::functional_mode]} {
  set ::scan_controls_free 1
}

proc load_design {file} {
  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $::design
  } else {
    read_db $file
  }
  read_constraints $::env(SDC)
  set_corner_rc

  # Clock gates come only from the RTL wrapper, and repair must not add any.
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Repair puts repeaters on the straight line between a net's pins, which at
# the top runs over the partitions, hundreds of microns from the nearest
# row. The legalizer's search for 1,900 such cells had not ended after 13
# minutes (top, run 17), so a cell that stands on no row is first moved to
# the nearest point of a row that can hold it. Moving only straight up or
# down had put a clock buffer whose sinks stood at the west region's east
# edge, where the rows end at the keep-out ring, 930 um away on a corridor
# row (top, run 18: 239 ps of clock slew).
proc legalize {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set levels [lsort -integer [dict keys $rows]]

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set right [expr {$x + $width}]
    set spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    if {[lsearch -exact [lmap span $spans {expr {$x >= [lindex $span 0] && $right <= [lindex $span 1]}}] 1] >= 0} {
      continue
    }
    set best ""
    set best_cost 0
    foreach level $levels {
      set dy [expr {abs($level - $y)}]
      if {$best ne "" && $dy >= $best_cost} {
        if {$level > $y} {
          break
        }
        continue
      }
      foreach span [dict get $rows $level] {
        lassign $span low high
        if {$high - $low < $width} {
          continue
        }
        set nx [expr {min(max($x, $low), $high - $width)}]
        set cost [expr {$dy + abs($nx - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $nx $level]
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  if {$moved} {
    puts "Moved $moved cells onto rows"
  }
  detailed_placement -max_displacement {2000 1500}
}

# -----------------------------------------------------------------------------
# Checks shared by the stages
# -----------------------------------------------------------------------------
# Reads the constraints and stops on any STA warning, so that a name which
# matches nothing fails the stage instead of dropping a constraint.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages found]} {
    utl::error FLW 1 "constraints $sdc: $found"
  }
}

# Stops on an unconstrained endpoint, a missing clock, a loop or a port
# without a delay.
proc check_constraints {report} {
  tee -quiet -file $report -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    puts $messages
    utl::error FLW 2 "check_setup found problems, see $report"
  }
}

# -----------------------------------------------------------------------------
# Reports shared by the stages
# -----------------------------------------------------------------------------
# Worst and total slack of setup and hold at each loaded corner
proc report_stage_timing {report} {
  set handle [open $report w]
  puts $handle [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $handle [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner {*}$values]
  }
  close $handle
  puts [exec cat $report]
}

# Register clock arrivals at each loaded corner, without derates
proc report_clock_arrivals {report} {
  lassign [::clock_arrival::measure clk] name pins means
  set handle [open $report w]
  puts $handle [format "%-8s %8s %8s %8s %8s %8s" corner sinks min mean max spread]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    puts $handle [format "%-8s %8d %8.3f %8.3f %8.3f %8.3f" $corner [llength $times] \
      $low [sta::time_sta_ui $mean] $high [expr {$high - $low}]]
  }
  close $handle
  puts [exec cat $report]
}


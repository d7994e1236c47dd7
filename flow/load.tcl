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
  source $::platform/setRC.tcl

  # Clock gates come only from the RTL wrapper, and repair must not add any.
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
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


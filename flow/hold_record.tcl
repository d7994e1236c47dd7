# -----------------------------------------------------------------------------
# hold_record.tcl: lists the cells that a hold step places
# -----------------------------------------------------------------------------
# Each step that mends hold runs inside record_hold_cells, which writes the
# cells that the step created to reports/hold_cells_STEP.txt. The hold-buffer
# figure of the own targets counts the cells of these lists that stand in
# the final database, however the step named them. A step that does not run
# writes its list empty, with the reason, so that a missing list means a
# step that was not recorded.
proc record_hold_cells {step reason script} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  uplevel 1 $script
  set handle [open $::reports/hold_cells_$step.txt w]
  puts $handle "# cells placed for hold by the $step step: $reason"
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $handle
  puts "Hold cells placed by the $step step: $count"
}

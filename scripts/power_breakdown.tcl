# -----------------------------------------------------------------------------
# power_breakdown.tcl: instance power of one level from simulated activity
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(POWER_THREADS)

proc fail {message} {
  puts "POWER SESSION FAIL: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Cells, views and database
# -----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# A name that matches nothing would drop a driver or load, so any STA
# warning stops the session, as it stops a flow stage.
tee -variable messages [list read_sdc $::env(POWER_SDC)]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages found]} {
  fail "constraints $::env(POWER_SDC): $found"
}

# -----------------------------------------------------------------------------
# Clocks and parasitics
# -----------------------------------------------------------------------------
# Clocks are propagated first, because the placement estimate leaves out
# the wires of an ideal clock net.
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Each line names a register and its clock pin.
set registers {}
set handle [open $::env(POWER_REGISTERS)]
while {[gets $handle line] >= 0} {
  lassign $line name clock_pin
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    fail "register $name is not in the database"
  }
  lappend registers $instance $clock_pin
}
close $handle

set scene [sta::cmd_scene]

# -----------------------------------------------------------------------------
# One pass for each activity file
# -----------------------------------------------------------------------------
set out $::env(POWER_OUT)
foreach {name saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $out/${name}_annotation.txt
  report_power -digits 6 > $out/${name}_report_power.txt

  # Annotated pins that propagation never reached keep no activity. That
  # happened behind every macro output until each output got an arc from
  # a data input, so every pin is checked here.
  set unknown {}
  foreach pin [get_pins *] {
    if {[lindex [get_property $pin activity] 2] eq "unknown" && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend unknown [get_full_name $pin]
    }
  }

  set totals [sta::design_power $scene]
  set power [dict create]
  foreach instance [get_cells *] {
    dict set power [get_full_name $instance] [list [get_property $instance ref_name] \
      {*}[lrange [sta::instance_power $instance $scene] 0 2]]
  }

  # Register clock pins
  # Every other pin of a register is held still at its own duty, so that
  # the register's internal power is what its clock pin alone draws. The
  # duty is kept because the kit's tables depend on the pin states. Duties
  # are all read before any is set, since each setting makes the next read
  # propagate the whole design again.
  set held {}
  foreach {instance clock_pin} $registers {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] ne $clock_pin} {
        lappend held $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  set clock_pins [dict create]
  foreach {instance clock_pin} $registers {
    dict set clock_pins [get_full_name $instance] [lindex [sta::instance_power $instance $scene] 0]
  }
  foreach {pin duty} $held {
    unset_power_activity -pins $pin
  }

  set handle [open $out/${name}_instances.tsv w]
  puts $handle "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
  dict for {instance values} $power {
    set clock_pin [expr {[dict exists $clock_pins $instance] ? [dict get $clock_pins $instance] : 0.0}]
    puts $handle [join [list $instance {*}$values $clock_pin] \t]
  }
  close $handle

  set handle [open $out/${name}_checks.txt w]
  puts $handle "design_power $totals"
  puts $handle "instances [dict size $power]"
  puts $handle "unknown_pins [llength $unknown] [lrange $unknown 0 9]"
  close $handle
}

puts "POWER SESSION DONE"

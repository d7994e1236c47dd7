# -----------------------------------------------------------------------------
# handoff_sdc.tcl: sign-off constraints rewritten in library units
# -----------------------------------------------------------------------------

proc stop {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------
set netlist $::env(HANDOFF_NETLIST)
set channel [open $netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel

read_liberty $::env(HANDOFF_CELL_LIB)
foreach sram $srams {
  read_liberty $::env(HANDOFF_SRAM_DIR)/${sram}_$::env(HANDOFF_SRAM_CORNER).lib
}
foreach view $::env(HANDOFF_VIEW_LIBS) {
  read_liberty $view
}
read_verilog $netlist
link_design $::env(HANDOFF_DESIGN)

# -----------------------------------------------------------------------------
# Constraints as sign-off held them
# -----------------------------------------------------------------------------
# The sign-off session wrote its constraints in its own command units, which
# differ from the kit's (capacitance in fF), and an SDC carries no units.
# They are read in those units and written again in the library's.
lassign $::env(HANDOFF_SIGNOFF_UNITS) time capacitance resistance
set_cmd_units -time $time -capacitance $capacitance -resistance $resistance
set sta_continue_on_error 0
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_EFFECTIVE)} result]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  stop "[file tail $::env(HANDOFF_EFFECTIVE)]: $result"
}
if {$messages ne ""} {
  stop "[file tail $::env(HANDOFF_EFFECTIVE)]: [lindex [split $messages \n] 0]"
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_ROUNDTRIP)

# -----------------------------------------------------------------------------
# Library units
# -----------------------------------------------------------------------------
set_cmd_units -time ns -capacitance pF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
puts "handoff sdc: [file tail $::env(HANDOFF_OUT)] written"

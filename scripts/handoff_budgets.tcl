# -----------------------------------------------------------------------------
# handoff_budgets.tcl: a level's port delays as the timer reads them
# -----------------------------------------------------------------------------
# The constraints are written back by the timer, one port to a line, so
# that the hand-off reads every budget as resolved from the SDC's port
# lists. The tree is taken as unbuilt, so the delays stay on the clock.

# Cells and SRAMs
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set netlist  $::env(HANDOFF_NETLIST)

read_liberty $cell_lib
set channel [open $netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel
foreach sram $srams {
  read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}

# Constraints as resolved
read_verilog $netlist
link_design $::env(HANDOFF_DESIGN)
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff budgets: [file tail $::env(HANDOFF_SDC)] written to $::env(HANDOFF_OUT)"

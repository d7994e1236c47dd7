# -----------------------------------------------------------------------------
# handoff_sdc_check.tcl: a hand-off SDC timed with hand-off views only
# -----------------------------------------------------------------------------

proc stop {message} {
  puts "HANDOFF SDC FAIL: $::env(HANDOFF_DESIGN) [file tail $::env(HANDOFF_SDC)]: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Files outside the hand-off
# -----------------------------------------------------------------------------
# Every source, read_sdc and include is refused outside the hand-off folder,
# so that an SDC which still needs a helper of this machine fails here
# instead of at the chip.
set folder [file normalize $::env(HANDOFF_FOLDER)]

proc inside {file} {
  set path [file normalize $file]
  return [string match $::folder/* $path]
}

rename ::source ::handoff_source
proc ::source {args} {
  set file [lindex $args end]
  if {![inside $file]} {
    error "source of $file refused, as it lies outside the hand-off folder"
  }
  uplevel 1 [list ::handoff_source {*}$args]
}

rename ::sta::include_file ::sta::handoff_include_file
proc ::sta::include_file {file echo verbose} {
  if {![inside $file]} {
    error "reading $file refused, as it lies outside the hand-off folder"
  }
  ::sta::handoff_include_file $file $echo $verbose
}

foreach file [list $::env(HANDOFF_SDC) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) {*}$::env(HANDOFF_VIEW_LIBS)] {
  if {![inside $file]} {
    stop "$file lies outside the hand-off folder"
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlist and parasitics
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
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Sign-off times recovery, removal and inferred clock gating checks, which
# an SDC cannot switch on.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
set sta_continue_on_error               0

sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} result]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  stop $result
}
if {$messages ne ""} {
  stop "read with messages: [join [split $messages \n] { | }]"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    stop "$command is defined, so a helper was read"
  }
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_ROUNDTRIP)

# -----------------------------------------------------------------------------
# Worst slack, and slack at every endpoint
# -----------------------------------------------------------------------------
set out [open $::env(HANDOFF_OUT) w]
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    stop "no constrained $check path"
  }
  puts $out "$check [format %.6f $slack]"
}
close $out

# The boundary delays seldom set the worst slack, so every endpoint is
# compared as well.
set out [open $::env(HANDOFF_ENDPOINTS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $out "$side\t[get_full_name [$end pin]]\t[format %.6f [sta::time_sta_ui [$end slack]]]"
  }
}
close $out
puts "handoff sdc check: [file tail $::env(HANDOFF_SDC)] read"

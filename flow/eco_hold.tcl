# -----------------------------------------------------------------------------
# eco_hold.tcl: hold mending on the extracted ECO database
# -----------------------------------------------------------------------------
# The ECO trims the clock and repairs hold on placement estimates. Run 19
# came out of it with clock groups up to 0.44 ns off their target and two
# scan paths between padded groups 0.04 ns short of hold once extracted.
# Here the ECO's own result is extracted, the clock groups are corrected
# by whole pads, and each endpoint within hold_margin of a miss at either
# corner gets a buffer ahead of its pin, in rounds, as long as its setup
# slack allows. Only the changed nets are routed.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_record.tcl]

load_design $results/6_eco.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extraction in a session of its own, as in the ECO
if {$::env(ECO_STEP) eq "hold_extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco_hold.spef
  exit
}
read_corner_spef $results/eco_hold.spef

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# -----------------------------------------------------------------------------
# Clock groups against the extraction
# -----------------------------------------------------------------------------
# Placement estimates understated the pads of the dense configuration
# groups, which came out up to 0.44 ns late once routed, and a far-sink
# buffer left the threshold group 0.26 ns early (whole domain 0.701 ns,
# run 19). A group that the extraction shows more than 0.09 ns off the
# partitions' latest mean loses or gains up to two pads, at 0.15 ns a pad.
set trim_procs_only 1
source [file join [file dirname [info script]] clock_trim.tcl]
set ::trim_pads 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_trim_(\d+)$} [$inst getName] -> index] && $index >= $::trim_pads} {
    set ::trim_pads [expr {$index + 1}]
  }
}
set handle [open $::env(PARTITION_LATENCY_FILE)]
set trim_budget [string trim [read $handle]]
close $handle

set groups [trim_groups $trim_budget]
set reference [tcl::mathfunc::max {*}[lmap {key entry} $groups {
  if {![string match partition:* $key]} continue
  lindex $entry 0
}]]
set report [open $reports/eco_hold_trim.rpt w]
puts $report [format "%-56s %6s %8s %8s %5s %6s" group sinks mean target pads change]
dict for {key entry} $groups {
  lassign $entry mean count loads
  set target [expr {[string match sram:* $key] ? $reference - $sram_clock_lead : $reference}]
  set error [expr {$mean - $target}]
  set chain [trim_chain $loads]
  set change 0
  if {$error > 0.09} {
    set change [expr {-min([llength $chain], 2, max(1, int(round($error / 0.15))))}]
  } elseif {$error < -0.09} {
    set change [expr {min(2, max(1, int(round(-$error / 0.15))))}]
  }
  for {set k 0} {$k > $change} {incr k -1} {
    set chain [trim_unpad $chain]
  }
  if {$change > 0} {
    set chain [trim_extend $chain $loads $change]
  }
  puts $report [format "%-56s %6d %8.3f %8.3f %5d %+6d" $key $count $mean $target [llength $chain] $change]
}
close $report
legalize

# -----------------------------------------------------------------------------
# Hold endpoints
# -----------------------------------------------------------------------------
set hold_margin     0.05
set setup_reserve   0.40
set hold_buffer     sg13g2_buf_1
set report [open $reports/eco_hold.rpt w]
puts $report [format "%-64s %5s %8s %8s" endpoint round hold setup]

proc hold_endpoints {margin} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

set count 0
record_hold_cells eco_hold "insert_buffer at endpoints within $hold_margin ns of hold" {
  for {set round 0} {$round < 4} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    set mended 0
    dict for {pin slack} $endpoints {
      set setup [setup_slack $pin]
      puts $report [format "%-64s %5d %8.3f %8.3f" $pin $round $slack $setup]
      if {$setup < $setup_reserve} {
        continue
      }
      set term [sta::sta_to_db_pin [get_pins $pin]]
      if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
        -buffer_name hold_mend_$count -net_name hold_mend_${count}_net \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                        [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      incr count
      incr mended
    }
    if {!$mended} {
      break
    }
  }
}
set remaining [hold_endpoints 0.0]
puts $report "$count buffers, [dict size $remaining] endpoints still short of hold"
close $report
puts "Hold mending: $count buffers, [dict size $remaining] endpoints still short of hold"

# -----------------------------------------------------------------------------
# SRAM input diodes
# -----------------------------------------------------------------------------
# The stricter antenna deck counts no driver that only a higher metal
# joins, and found the gates behind the sample-buffer SRAMs' A_DIN[5] over
# its limit where check_antennas and sign-off passed (run 31). Each SRAM
# input that a logic cell drives gets a diode beside its pin, outside the
# macro's halo.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set dbu [$block getDbUnitsPerMicron]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin_box [$iterm getBBox]
    set halo [expr {round(2 * $macro_halo * $dbu)}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $halo}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    set cell [odb::dbInst_create $block $diode_master "sram_diode_$sram_diodes"]
    [$cell findITerm A] connect $net
    $cell setLocation [$pin_box xMin] $y
    $cell setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "SRAM input diodes: $sram_diodes"

# -----------------------------------------------------------------------------
# Placement and routing of the new cells
# -----------------------------------------------------------------------------
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "Hold mending: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# The ECO's last route can leave a net over the antenna ratio (in_data[16]
# at 272 against 200 in run 31), so diodes are added here again, up to
# three rounds.
set antenna_round 0
while {[check_antennas -report_file $reports/eco_hold_antennas_round$antenna_round.rpt] && $antenna_round < 3} {
  incr antenna_round
  repair_antennas $antenna_diode -iterations 5 -ratio_margin [expr {10 + 10 * $antenna_round}]
  detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/eco_hold_antennas.rpt
filler_placement $fill_cells
global_connect

write_db $results/6_eco.odb

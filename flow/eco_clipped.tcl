# -----------------------------------------------------------------------------
# eco_clipped.tcl: clip flag ECO on the routed top
# -----------------------------------------------------------------------------
# Release 1.2 turns the reserved out_status[7] into the clip flag. The flag
# follows hop_error stage for stage, so each new cell is found from its
# hop_error counterpart, placed beside it and wired to the counterpart's
# enables, clock group, reset net and scan chain. No cell of release 1.1
# moves. Only the nets whose pins change are routed again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_record.tcl]

load_design $::env(ECO_START)
read_corner_spef [file rootname $::env(ECO_START)].spef

set_routing_layers -signal $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout_limit 8

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 201 "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 202 "ECO: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    utl::error FLW 203 "ECO: net [$net getName] has no cell driver"
  }
  return [$iterm getInst]
}

proc sinks {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The net is the port's, or reaches it through a few buffers
proc from_port {net port} {
  foreach step {0 1 2 3} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf_|dlygate)} [master_of [$source getInst]]]} {
      return 0
    }
    set net [pin_net [$source getInst] A]
  }
  return 0
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# Stops the ECO where the netlist of release 1.1 is not what the edits
# below were written for.
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    utl::error FLW 204 "ECO: $message"
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# A new flop takes the nearest net with room in its counterpart's trees,
# measured from where the flop was placed. For the clock, the candidates are
# the leaves of the counterpart's clock group (the nets that the tree builder
# named after the same root), which drive registers only. For the reset and
# the scan enable, they are the nets of the counterpart's buffer tree. A net
# keeps one load free, since antenna repair may add a diode to it.
proc clock_group {net} {
  regsub {^clknet_[0-9_]+_(leaf_)?} [$net getName] {} group
  return $group
}

proc register_leaf {net} {
  foreach sink [sinks $net] {
    if {![[[$sink getInst] getMaster] isSequential] || [[$sink getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

proc nearest_with_room {candidates flop} {
  set best ""
  foreach candidate $candidates {
    if {[llength [sinks $candidate]] >= $::fanout_limit - 1 || [driver $candidate] eq "NULL"} {
      continue
    }
    set cost [distance [driver_inst $candidate] $flop]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return [list $best [expr {$best eq "" ? 0 : $best_cost}]]
}

proc buffer_tree {net} {
  set root $net
  while {[driver $root] ne "NULL" && [regexp {^sg13g2_buf_} [master_of [driver_inst $root]]]} {
    set root [pin_net [driver_inst $root] A]
  }
  set tree {}
  set level [list $root]
  while {[llength $level]} {
    set below {}
    foreach candidate $level {
      lappend tree $candidate
      foreach sink [sinks $candidate] {
        if {[regexp {^sg13g2_buf_} [master_of [$sink getInst]]]} {
          lappend below [pin_net [$sink getInst] X]
        }
      }
    }
    set level $below
  }
  return $tree
}

proc join_trees {flop counterpart} {
  set leaf  [pin_net $counterpart CLK]
  set group [clock_group $leaf]
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [clock_group $net] eq $group && [$net getName] ne $group &&
        [driver $net] ne "NULL" && [register_leaf $net]} {
      lappend leaves $net
    }
  }
  set trees [dict create CLK $leaves \
    RESET_B [buffer_tree [pin_net $counterpart RESET_B]] SCE [buffer_tree [pin_net $counterpart SCE]]]
  dict for {pin candidates} $trees {
    lassign [nearest_with_room $candidates $flop] net cost
    if {$net eq ""} {
      utl::error FLW 205 "ECO: no net with room for [$flop getName]/$pin beside [$counterpart getName]"
    }
    connect $flop [list $pin $net]
    puts [format "ECO: %s/%s on %s, %.1f um away (the counterpart's is %s)" [$flop getName] $pin \
      [$net getName] $cost [[pin_net $counterpart $pin] getName]]
  }
}

# A new load on a net of release 1.1 goes where the fanout limit leaves
# room: the net itself, or the nearest net of its buffer tree. Where the
# whole tree is full, the net's driving gate is copied and the copy takes
# the new loads.
set eco_nets [dict create]
set copies   [dict create]

# A net of release 1.1 with little setup slack takes its new loads through
# a buffer beside its driver, so that the wire to the new cells does not slow
# its path. The slack is read once per net, at the slow corner in
# functional mode, on the extraction of release 1.1.
set critical_slack 0.5
set slacks  [dict create]
set buffers [dict create]

proc setup_slack {net} {
  set name [$net getName]
  if {![dict exists $::slacks $name]} {
    set source [driver $net]
    set slack 1e30
    if {$source ne "NULL"} {
      set scan_controls [get_ports {scan_en test_mode}]
      set_case_analysis 0 $scan_controls
      set slack [get_property [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"] slack_max]
      unset_case_analysis $scan_controls
    }
    dict set ::slacks $name $slack
  }
  dict get $::slacks $name
}

proc tap {net near} {
  set tapped [tap_room $net $near]
  if {[dict exists $::eco_nets [$tapped getName]] || [setup_slack $tapped] >= $::critical_slack} {
    return $tapped
  }
  set name [$tapped getName]
  if {![dict exists $::buffers $name]} {
    set gate [driver_inst $tapped]
    set label [regsub -all {[^A-Za-z0-9]} [$gate getName] {}]
    set output [add_net eco_tap_$label]
    set buffer [add_cell eco_tap_$label sg13g2_buf_1 $gate]
    [$buffer findITerm A] connect $tapped
    [$buffer findITerm X] connect $output
    dict set ::buffers $name $output
    puts [format "ECO: %s (%.3f ns of setup slack) takes its new loads through %s" $name [setup_slack $tapped] \
      [$buffer getName]]
  }
  dict get $::buffers $name
}

proc tap_room {net near} {
  set name [$net getName]
  if {[dict exists $::eco_nets $name] || [llength [sinks $net]] < $::fanout_limit} {
    return $net
  }
  set root $net
  while {[driver $root] ne "NULL" && [regexp {^sg13g2_buf_} [master_of [driver_inst $root]]]} {
    set root [pin_net [driver_inst $root] A]
  }
  if {[dict exists $::copies [$root getName]]} {
    set copy [dict get $::copies [$root getName]]
    if {[llength [sinks $copy]] < $::fanout_limit} {
      return $copy
    }
  }
  set best ""
  set level [list $root]
  while {[llength $level]} {
    set below {}
    foreach candidate $level {
      foreach sink [sinks $candidate] {
        if {[regexp {^sg13g2_buf_} [master_of [$sink getInst]]]} {
          lappend below [pin_net [$sink getInst] X]
        }
      }
      if {[llength [sinks $candidate]] < $::fanout_limit} {
        set cost [distance [driver_inst $candidate] $near]
        if {$best eq "" || $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
    }
    set level $below
  }
  if {$best ne ""} {
    puts [format "ECO: a load of %s goes on %s (%.1f um from %s)" $name [$best getName] $best_cost [$near getName]]
    return $best
  }
  set gate [driver_inst $root]
  set copy [add_net "eco_copy_[regsub -all {[^A-Za-z0-9]} [$gate getName] {}]"]
  copy_gate "eco_copy_[regsub -all {[^A-Za-z0-9]} [$gate getName] {}]" $gate {} $copy
  dict set ::copies [$root getName] $copy
  puts "ECO: [$gate getName] is copied, since $name and its buffer tree hold $::fanout_limit loads"
  return $copy
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# Fill comes out for the ECO and goes back once the new cells are placed.
# Incremental global routing follows the edits from here.
remove_fillers
global_route -start_incremental

set added   {}
set flops   {}
set targets [dict create]

proc add_cell {name master near} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [odb_name $name]]
  if {$cell eq "NULL"} {
    utl::error FLW 206 "ECO: could not create $name ($master)"
  }
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  dict set ::targets [$cell getName] $near
  return $cell
}

# The ECO's own nets end in _net, since Verilog gives a cell and a net of
# one module different names.
proc add_net {name} {
  if {[string match eco_* $name]} {
    append name _net
  }
  set net [odb::dbNet_create $::block [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 207 "ECO: could not create net $name"
  }
  dict set ::eco_nets [$net getName] 1
  return $net
}

# connect CELL {PIN NET PIN NET ...}
proc connect {cell pins} {
  foreach {pin net} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 208 "ECO: [$cell getName] has no pin $pin"
    }
    if {[$iterm isInputSignal] && $pin ni {SCD CLK RESET_B SCE}} {
      set net [tap $net $cell]
    }
    $iterm connect $net
  }
}

# A flop of the flag, beside its counterpart and in its scan chain directly
# after it. Clock, reset and scan enable are joined once it is placed.
proc add_flop {name counterpart q_name} {
  set flop [add_cell $name [master_of $counterpart] $counterpart]
  set q [add_net $q_name]
  connect $flop [list Q $q]
  lappend ::flops [list $flop $counterpart]

  # The chain's next stage is the scan input that the counterpart's output
  # reaches, directly or through hold buffers.
  set nets [list [pin_net $counterpart Q]]
  set next {}
  for {set depth 0} {$depth < 4 && $next eq {}} {incr depth} {
    set steps {}
    foreach net $nets {
      foreach sink [sinks $net] {
        set cell [$sink getInst]
        if {[[$sink getMTerm] getName] eq "SCD"} {
          lappend next $sink
        } elseif {[regexp {^sg13g2_(dlygate|buf_)} [master_of $cell]]} {
          lappend steps [pin_net $cell X]
        }
      }
    }
    set nets $steps
  }
  expect {[llength $next] == 1} "[llength $next] scan successors of [$counterpart getName]"
  set chain_net [$next getNet]
  $next disconnect
  connect $flop [list SCD $chain_net]
  $next connect $q
  puts "ECO: scan [$counterpart getName] -> [$flop getName] -> [[$next getInst] getName]"
  return $flop
}

# A copy of a counterpart's gate, with some input nets replaced
proc copy_gate {name gate replaced output} {
  set cell [add_cell $name [master_of $gate] $gate]
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      connect $cell [list $pin $output]
    } elseif {[dict exists $replaced [[$iterm getNet] getName]]} {
      connect $cell [list $pin [dict get $replaced [[$iterm getNet] getName]]]
    } else {
      connect $cell [list $pin [$iterm getNet]]
    }
  }
  return $cell
}

# -----------------------------------------------------------------------------
# Counterparts
# -----------------------------------------------------------------------------
set hop_error      [find_inst hop_error_reg]
set info_error     [list [find_inst {u_sample_buffer.info_hop_error[0]_reg}] [find_inst {u_sample_buffer.info_hop_error[1]_reg}]]
set current_error  [find_inst u_pass_sequencer.current_hop_error_reg]
set result_error   [find_inst result_hop_error_reg]
set correction_error [find_inst {u_output_link.correction_flags[2]_reg}]
set correction_overrun [find_inst {u_output_link.correction_flags[1]_reg}]
set status_error   [find_inst {out_status[3]_reg}]
set word_valid     [find_inst u_input_link.word_valid_reg]
set word_kind      [list [find_inst {u_input_link.word[22]_reg}] [find_inst {u_input_link.word[23]_reg}]]

# hop_error <= ~clear & (hop_error | hop_dropped), as a21oi(~hop_error, ~hop_dropped, clear)
set error_gate [driver_inst [pin_net $hop_error D]]
expect {[master_of $error_gate] eq "sg13g2_a21oi_1"} "hop_error_reg's D is not driven by an a21oi"
set error_inverse [pin_net $error_gate A1]
expect {[master_of [driver_inst $error_inverse]] eq "sg13g2_inv_1" &&
        [pin_net [driver_inst $error_inverse] A] eq [pin_net $hop_error Q]} "hop_error's a21oi A1 is not ~hop_error"
set window_clear [pin_net $error_gate B1]

# -----------------------------------------------------------------------------
# Detect and hold (input link, west)
# -----------------------------------------------------------------------------
# The sample's two bytes are the word register's bits 15:0, which synthesis
# named after config_value. A byte is at an extreme when bits 6:0 are all
# ones with bit 7 low (+127) or all zeros with bit 7 high (-128).
set byte_at_extreme {}
foreach {byte low} {i 8 q 0} {
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [find_inst "config_value\[[expr {$low + $bit}]\]_reg"]
    expect {[from_port [pin_net $flop D] "in_data\[[expr {$low + $bit}]\]"]} "[$flop getName] does not load in_data"
    lappend bits [pin_net $flop Q]
  }
  lassign $bits b0 b1 b2 b3 b4 b5 b6 b7

  set low_ones_n  [add_net eco_clip_${byte}_low_ones_n]
  set high_ones_n [add_net eco_clip_${byte}_high_ones_n]
  set ones        [add_net eco_clip_${byte}_ones]
  set low_any     [add_net eco_clip_${byte}_low_any]
  set high_any    [add_net eco_clip_${byte}_high_any]
  set zeros       [add_net eco_clip_${byte}_zeros]
  set extreme     [add_net eco_clip_${byte}_extreme]
  connect [add_cell eco_clip_${byte}_low_ones_n  sg13g2_nand4_1 $hop_error] [list A $b0 B $b1 C $b2 D $b3 Y $low_ones_n]
  connect [add_cell eco_clip_${byte}_high_ones_n sg13g2_nand3_1 $hop_error] [list A $b4 B $b5 C $b6 Y $high_ones_n]
  connect [add_cell eco_clip_${byte}_ones        sg13g2_nor2_1  $hop_error] [list A $low_ones_n B $high_ones_n Y $ones]
  connect [add_cell eco_clip_${byte}_low_any     sg13g2_or4_1   $hop_error] [list A $b0 B $b1 C $b2 D $b3 X $low_any]
  connect [add_cell eco_clip_${byte}_high_any    sg13g2_or3_1   $hop_error] [list A $b4 B $b5 C $b6 X $high_any]
  connect [add_cell eco_clip_${byte}_zeros       sg13g2_nor2_1  $hop_error] [list A $low_any B $high_any Y $zeros]
  connect [add_cell eco_clip_${byte}_extreme     sg13g2_mux2_1  $hop_error] [list A0 $ones A1 $zeros S $b7 X $extreme]
  lappend byte_at_extreme $extreme
}

# clip_sample = word_valid & sample word (kind 00) & either byte at an extreme
set neither      [add_net eco_clip_neither]
set valid_n      [add_net eco_clip_valid_n]
set clip_sample  [add_net u_input_link.clip_sample]
connect [add_cell eco_clip_neither     sg13g2_nor2_1 $hop_error] [list A [lindex $byte_at_extreme 0] B [lindex $byte_at_extreme 1] Y $neither]
connect [add_cell eco_clip_valid_n     sg13g2_inv_1  $hop_error] [list A [pin_net $word_valid Q] Y $valid_n]
connect [add_cell eco_clip_sample      sg13g2_nor4_1 $hop_error] \
  [list A $valid_n B [pin_net [lindex $word_kind 0] Q] C [pin_net [lindex $word_kind 1] Q] D $neither Y $clip_sample]

# clipped <= ~clear & (clipped | clip_sample)
set clipped_flop [add_flop clipped_reg $hop_error clipped]
set clipped      [pin_net $clipped_flop Q]
set keep_n       [add_net eco_clip_keep_n]
set clipped_next [add_net eco_clip_next]
connect [add_cell eco_clip_keep_n sg13g2_nor2_1 $error_gate] [list A $clipped B $clip_sample Y $keep_n]
connect [add_cell eco_clip_next   sg13g2_nor2_1 $error_gate] [list A $window_clear B $keep_n Y $clipped_next]
connect $clipped_flop [list D $clipped_next]

# -----------------------------------------------------------------------------
# Per bank (sample buffer, west)
# -----------------------------------------------------------------------------
# info_hop_error[b] <= load ? hop_error : itself, with load = hop_complete
# & (write_bank == b). The flag's bits take clipped | clip_sample, so that
# the word completing the dwell's last hop counts. Their loads are decoded
# from hop_complete and write_bank, since the counterpart's own hold nets lie
# on in_ready's path, which has 0.17 ns of setup slack.
set hop_complete [$block findNet hop_complete]
expect {$hop_complete ne "NULL" && [llength [sinks $hop_complete]] > 0} "no hop_complete net"
expect {[llength [lsearch -all -exact [lmap sink [sinks $hop_complete] {[$sink getInst] getName}] u_input_link.u_dwell_gate.u_cell]] == 1} \
  "hop_complete does not enable the dwell counter's clock gate"
set write_bank [pin_net [find_inst u_sample_buffer.write_bank_reg] Q]

set sticky [add_net eco_info_clipped_sticky]
connect [add_cell eco_info_clipped_sticky sg13g2_or2_1 $error_gate] [list A $clipped B $clip_sample X $sticky]
set info_clipped {}
foreach bank {0 1} {
  set counterpart [lindex $info_error $bank]
  set gate [driver_inst [pin_net $counterpart D]]
  expect {[master_of $gate] eq "sg13g2_o21ai_1" && [pin_net $gate A1] eq $error_inverse} \
    "info_hop_error\[$bank\]'s D is not o21ai(~hop_error, hold, ...)"

  set flop [add_flop "u_sample_buffer.info_clipped\[$bank\]_reg" $counterpart "u_sample_buffer.info_clipped\[$bank\]"]
  set load [add_net eco_info_clipped_${bank}_load]
  if {$bank == 0} {
    connect [add_cell eco_info_clipped_0_load sg13g2_nor2b_1 $gate] [list A $write_bank B_N $hop_complete Y $load]
  } else {
    connect [add_cell eco_info_clipped_1_load sg13g2_and2_1 $gate] [list A $write_bank B $hop_complete X $load]
  }
  set next [add_net eco_info_clipped_${bank}_next]
  connect [add_cell eco_info_clipped_${bank}_next sg13g2_mux2_1 $gate] \
    [list A0 [pin_net $flop Q] A1 $sticky S $load X $next]
  connect $flop [list D $next]
  lappend info_clipped $flop
}

# -----------------------------------------------------------------------------
# Per pass (pass sequencer, west)
# -----------------------------------------------------------------------------
# current_hop_error <= take ? info_hop_error[take_bank] : itself, as
# o21ai(~current, take, a22oi(select, info[1], info[0], select)).
set gate [driver_inst [pin_net $current_error D]]
expect {[master_of $gate] eq "sg13g2_o21ai_1"} "current_hop_error's D is not an o21ai"
set current_inverse_gate [driver_inst [pin_net $gate A1]]
expect {[master_of $current_inverse_gate] eq "sg13g2_inv_1" &&
        [pin_net $current_inverse_gate A] eq [pin_net $current_error Q]} "current_hop_error's o21ai A1 is not ~current"
set select_gate [driver_inst [pin_net $gate B1]]
expect {[master_of $select_gate] eq "sg13g2_a22oi_1"} "current_hop_error's bank select is not an a22oi"

set current_flop [add_flop u_pass_sequencer.current_clipped_reg $current_error u_pass_sequencer.current_clipped]
set current_inverse [add_net eco_current_clipped_n]
set current_select  [add_net eco_current_clipped_select]
set current_next    [add_net eco_current_clipped_next]
copy_gate eco_current_clipped_n $current_inverse_gate [dict create [[pin_net $current_error Q] getName] [pin_net $current_flop Q]] $current_inverse
copy_gate eco_current_clipped_select $select_gate [dict create \
  [[pin_net [lindex $info_error 0] Q] getName] [pin_net [lindex $info_clipped 0] Q] \
  [[pin_net [lindex $info_error 1] Q] getName] [pin_net [lindex $info_clipped 1] Q]] $current_select
copy_gate eco_current_clipped_next $gate [dict create \
  [[pin_net $gate A1] getName] $current_inverse [[pin_net $gate B1] getName] $current_select] $current_next
connect $current_flop [list D $current_next]

# result_hop_error <= last launch of the last hop ? current : itself, as
# o21ai(~current, hold, nand2(hold, itself)).
set gate [driver_inst [pin_net $result_error D]]
expect {[master_of $gate] eq "sg13g2_o21ai_1" && [pin_net $gate A1] eq [pin_net $current_inverse_gate Y]} \
  "result_hop_error's D is not o21ai(~current, hold, ...)"
set hold_nand [driver_inst [pin_net $gate B1]]
expect {[master_of $hold_nand] eq "sg13g2_nand2_1"} "result_hop_error's hold term is not a nand2"

set result_flop [add_flop result_clipped_reg $result_error result_clipped]
set result_next [add_net eco_result_clipped_next]
expect {[pin_net $hold_nand A] eq [pin_net $gate A2]} "result_hop_error's hold term is not nand2(hold, itself)"
connect [add_cell eco_result_clipped_next sg13g2_mux2_1 $gate] \
  [list A0 [pin_net $current_flop Q] A1 [pin_net $result_flop Q] S [pin_net $gate A2] X $result_next]
connect $result_flop [list D $result_next]

# -----------------------------------------------------------------------------
# Corridor, west to east
# -----------------------------------------------------------------------------
# result_hop_error reaches the output link through a chain of repeaters
# along the corridor. The flag gets a repeater of the same size beside
# each of them.
set net [pin_net $result_error Q]
set flag [pin_net $result_flop Q]
set repeaters 0
while {1} {
  set step ""
  foreach sink [sinks $net] {
    set cell [$sink getInst]
    if {[regexp {^sg13g2_buf_} [master_of $cell]] && [llength [sinks [pin_net $cell X]]] == 1} {
      set step $cell
    }
  }
  if {$step eq ""} {
    break
  }
  set out [add_net eco_corridor_clipped_$repeaters]
  connect [add_cell eco_corridor_clipped_$repeaters [master_of $step] $step] [list A $flag X $out]
  set flag $out
  set net [pin_net $step X]
  incr repeaters
}
expect {[lindex [lmap sink [sinks $net] {$sink getInst}] 0] eq $correction_error &&
        [llength [sinks $net]] == 1} "result_hop_error's repeaters do not end at correction_flags\[2\]"
puts "ECO: $repeaters repeaters on the corridor"

# -----------------------------------------------------------------------------
# Output link, east
# -----------------------------------------------------------------------------
# correction_clipped <= clipped | (overrun & correction_clipped), on the
# correction register's gated clock
set overrun [pin_net $correction_overrun D]
set correction_flop [add_flop u_output_link.correction_clipped_reg $correction_error u_output_link.correction_clipped]
set correction_next [add_net eco_correction_clipped_next]
connect [add_cell eco_correction_clipped_next sg13g2_a21o_1 $correction_error] \
  [list A1 $overrun A2 [pin_net $correction_flop Q] B1 $flag X $correction_next]
connect $correction_flop [list D $correction_next]

# out_status[7] <= load_correction ? correction_clipped : 0, as nor2b(~load, flag)
set gate [driver_inst [pin_net $status_error D]]
expect {[master_of $gate] eq "sg13g2_nor2b_1" && [pin_net $gate B_N] eq [pin_net $correction_error Q]} \
  "out_status\[3\]'s D is not nor2b(~load, correction_flags\[2\])"
set status_flop [add_flop {out_status[7]_reg} $status_error eco_status_clipped]
set status_next [add_net eco_status_clipped_next]
copy_gate eco_status_clipped_next $gate [dict create [[pin_net $correction_error Q] getName] [pin_net $correction_flop Q]] $status_next
connect $status_flop [list D $status_next]

# The port's tie cell gives way to a port buffer of out_status[3]'s master
set port [$block findBTerm {out_status[7]}]
set port_net [$port getNet]
set tie [driver_inst $port_net]
expect {[master_of $tie] eq "sg13g2_tielo"} "out_status\[7\] is not tied low"
set port3_buffer [driver_inst [[$block findBTerm {out_status[3]}] getNet]]
set removed [list "[$tie getName] [master_of $tie]"]
set tie_place $tie
set port_buffer [add_cell eco_status_clipped_port [master_of $port3_buffer] $tie]
odb::dbInst_destroy $tie
connect $port_buffer [list A [pin_net $status_flop Q] X $port_net]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every cell of release 1.1 is locked, so legalization moves only the new
# cells into free sites next to where they were put.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect

# Flops go first, so that the small gates do not take the few gaps wide
# enough for a flop near its counterpart.
set gates {}
foreach cell $added {
  if {![[$cell getMaster] isSequential]} {
    $cell setPlacementStatus LOCKED
    lappend gates $cell
  }
}
legalize
foreach cell $added {
  $cell setPlacementStatus [expr {[lsearch -exact $gates $cell] >= 0 ? "PLACED" : "LOCKED"}]
}
legalize
foreach inst [concat $locked $added] {
  $inst setPlacementStatus PLACED
}

foreach pair $flops {
  join_trees {*}$pair
}

set handle [open $reports/eco_clipped_cells.rpt w]
puts $handle [format "%-44s %-18s %10s %10s %-44s %8s" cell master x_um y_um beside distance_um]
foreach cell $added {
  lassign [$cell getLocation] x y
  set near [dict get $targets [$cell getName]]
  set near_name [expr {$near eq $tie_place ? "out_status\[7\] port" : [$near getName]}]
  puts $handle [format "%-44s %-18s %10.2f %10.2f %-44s %8.2f" [$cell getName] [master_of $cell] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $near_name \
    [expr {$near eq $tie_place ? 0 : [distance $cell $near]}]]
}
puts $handle "removed: [join $removed]"
close $handle

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Nets with a new or moved pin lose their wires, and incremental global
# routing gives them guides again.
set rerouted {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set handle [open $reports/eco_clipped_nets.rpt w]
foreach net [lsort [lmap net $rerouted {$net getName}]] {
  puts $handle $net
}
close $handle
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"

set route_arguments [list -output_drc $reports/eco_clipped_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------
proc diode_count {} {
  llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $::antenna_diode]
}
set diodes [diode_count]
check_antennas -report_file $reports/eco_clipped_antennas.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
if {[diode_count] > $diodes} {
  puts "ECO: [expr {[diode_count] - $diodes}] antenna diodes added"
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/eco_clipped_antennas_repaired.rpt
}
filler_placement $fill_cells
global_connect

# The ECO places no hold cell of its own. The list is written all the same,
# since the hold-cell share counts what each step placed.
record_hold_cells eco_clipped "none, since the ECO adds only the flag's cells" {}

write_db $results/6_eco.odb

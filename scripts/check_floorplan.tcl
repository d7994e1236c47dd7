# -----------------------------------------------------------------------------
# check_floorplan.tcl: placed level against floorplan and scan targets
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Cells and macros over the core, around the partition's 52% target
set utilization_limits [dict create correlator {0.47 0.57}]
set top_signal_layers  [dict create correlator Metal5 hop_estimator TopMetal2]

# -----------------------------------------------------------------------------
# Database and settings
# -----------------------------------------------------------------------------
# The placed partition by default, another level through PLACED_DB and
# LEVEL_SETTINGS
set placed_db      [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/correlator/4_place.odb"}]
set level_settings [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : "flow/correlator.tcl"}]

read_db $placed_db
source $level_settings

set block  [ord::get_db_block]
set design [$block getName]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.3f" $utilization]
if {[dict exists $utilization_limits $design]} {
  lassign [dict get $utilization_limits $design] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $low $high]
  }
} else {
  puts "utilization of $design has no target and is not checked"
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------
# SRAMs stand in pairs, one R0 above one MX, so that both pin edges face the
# row between them. Partitions are never turned.
set sram_pairs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name   [$inst getName]
  set orient [$inst getOrient]
  set halo   [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    fail "macro $name has no keep-out on every side"
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    dict lappend sram_pairs [$master getName] $inst
    if {[info exists macro_orient]} {
      dict for {pattern planned} $macro_orient {
        if {[string match $pattern $name] && $planned ne $orient} {
          fail "macro $name is $orient, planned $planned"
        }
      }
    }
  } elseif {$orient ne "R0"} {
    fail "block $name is $orient, planned R0"
  }
}
dict for {master insts} $sram_pairs {
  set by_orient [dict create]
  foreach inst $insts {
    dict set by_orient [$inst getOrient] $inst
  }
  if {[llength $insts] != 2 || ![dict exists $by_orient R0] || ![dict exists $by_orient MX]} {
    fail "$master instances are not one R0 and one MX"
    continue
  }
  set upper [[dict get $by_orient R0] getBBox]
  set lower [[dict get $by_orient MX] getBBox]
  if {[$upper yMin] <= [$lower yMax]} {
    fail "$master pair does not have the R0 macro above the MX macro"
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set planned [dict create]
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      dict set planned [get_full_name $port] $side
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $planned $name]} {
    fail "pin $name has no planned side"
    continue
  }
  set box [$bterm getBBox]
  set side [dict get $planned $name]
  set edge_ok [dict get [dict create \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}]] $side]
  if {!$edge_ok} {
    fail "pin $name is not on the $side edge"
  }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan flops $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, such as [lrange $plain_flops 0 2]"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set wanted     [dict get $top_signal_layers $design]
if {$max_signal_layer ne $wanted || $tech_layer ne $wanted} {
  fail "top signal layer is $max_signal_layer in the settings and $tech_layer in the database, planned $wanted"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $design failed $failures checks"
  exit 1
}
puts "check_floorplan: $design passed"

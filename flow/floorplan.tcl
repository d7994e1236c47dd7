# -----------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins and scan flops
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

load_design $results/1_synth.v
check_constraints $reports/floorplan_check_setup.rpt

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------
# ABC leaves about one buffer for every logic cell. Placement repair
# buffers the nets again where wires need it.
remove_buffers

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# -----------------------------------------------------------------------------
# Routing tracks
# -----------------------------------------------------------------------------
# Tracks on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------
# Ports of each pattern in bit order, patterns in the order given
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

source [file join [file dirname [info script]] ${design}_floorplan.tcl]

# Row slivers left between two keep-outs would hold cells that no supply
# strap reaches, so they are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_x [$site getWidth]
set site_y [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    utl::error FLW 11 "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 12 "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
    utl::error FLW 13 "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 14 "macro $name overlaps [$other getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Done here because scan_replace fails on IHP once the grid is built.
scan_replace

# Until the chains are stitched, every scan flop takes scan_en as its
# enable and its own output as scan data, so no scan pin floats and shift
# holds each flop's state.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    $scan_data connect $output
  }
}

set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match sg13g2_dfr* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 10 "[llength $plain_flops] flops were not replaced by scan flops: [lrange $plain_flops 0 4]"
}

report_design_area
write_db $results/2_floorplan.odb

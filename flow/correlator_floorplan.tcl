# -----------------------------------------------------------------------------
# correlator_floorplan.tcl: partition SRAM and pin placement
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site  [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_y [expr {double([[$row getSite] getHeight]) / $dbu}]

# -----------------------------------------------------------------------------
# Accumulator SRAMs
# -----------------------------------------------------------------------------
# Both macros keep their pins on the edge that faces the pipeline row, so
# the north one stays R0 (pins at its bottom) and the south one is MX.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pattern [list $macro_north $macro_south] {
    if {[string match $pattern [$inst getName]]} {
      dict set banks $pattern $inst
    }
  }
}
if {[dict size $banks] != 2} {
  utl::error FLW 20 "expected one $macro_master matching each of $macro_north and $macro_south"
}

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set master      [[dict get $banks $macro_north] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_hgt   [expr {double([$master getHeight]) / $dbu}]

# Centred across the partition, north bank flush with the core's top row
set macro_x [expr {$core_left + floor(($core_width - $macro_width) / 2 / $site) * $site}]
set north_y [expr {$core_bottom + floor(($core_height - $macro_hgt) / $row_y) * $row_y}]
set south_y [expr {$core_bottom + floor(($north_y - $core_bottom - $macro_row_height - $macro_hgt) / $row_y) * $row_y}]

set halo [expr {round($macro_halo * $dbu)}]
foreach {pattern y} [list $macro_north $north_y $macro_south $south_y] {
  set inst [dict get $banks $pattern]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] \
    -orientation [dict get $macro_orient $pattern] -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin sits on the south edge, facing the top's corridor, in interface
# groups from west to east.
set pin_count 0
dict for {group patterns} $pin_groups {
  incr pin_count [llength [ports_in_order $patterns]]
}
set span  [expr {($pin_count - 1) * $pin_pitch + ([dict size $pin_groups] - 1) * $pin_group_gap}]
set pin_x [expr {floor(($die_width - $span) / 2 / $site) * $site}]

dict for {group patterns} $pin_groups {
  foreach port [ports_in_order $patterns] {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x 0.40] \
      -pin_size {0.20 0.80} -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
  }
  set pin_x [expr {$pin_x + $pin_group_gap}]
}

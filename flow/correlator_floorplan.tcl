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
# Accumulator row
# -----------------------------------------------------------------------------
# The registers that take the SRAM read data must stand beside the macros,
# since the read leaves only about 1 ns of an 8.70 ns cycle. Each is placed
# in the row between the banks under its bit's A_DOUT pin and kept there
# (FIRM), because the placer otherwise pulls the readout
# capture towards the south pins. An inclusive region did the same job but
# stopped global placement from converging.
set south_bank  [dict get $banks $macro_south]
set row_first_y [expr {$south_y + $macro_hgt + $macro_halo}]
set row_first   [expr {int(ceil(($row_first_y - $core_bottom) / $row_y))}]

set families {}
foreach pattern $sram_read_registers {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]_reg$} [$inst getName] -> base bit] && [string match $pattern $base]} {
      set pin [$south_bank findITerm "A_DOUT\[$bit\]"]
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend members [list [expr {double($pin_x) / $dbu}] $bit $inst]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 21 "no register matches $pattern"
  }
  lappend families [lsort -real -index 0 $members]
}

# Two rows a family, even and odd bits apart, so that neighbours never meet
set row_index $row_first
foreach members $families {
  foreach parity {0 1} {
    set y_um   [expr {$core_bottom + $row_index * $row_y}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    set next_x $core_left
    foreach member $members {
      lassign $member pin_x bit inst
      if {$bit % 2 != $parity} {
        continue
      }
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      set x_um  [expr {$core_left + floor(($pin_x - $width / 2 - $core_left) / $site) * $site}]
      set x_um  [expr {max($x_um, $next_x)}]
      $inst setOrient $orient
      $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
      $inst setPlacementStatus FIRM
      set next_x [expr {$x_um + $width}]
    }
    incr row_index
  }
}
if {$core_bottom + $row_index * $row_y > $north_y - $macro_halo} {
  utl::error FLW 22 "the SRAM read registers need more rows than lie between the banks"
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

# -----------------------------------------------------------------------------
# hop_estimator_floorplan.tcl: partitions, sample buffers and pins
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site  [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_y [expr {double([[$row getSite] getHeight]) / $dbu}]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# correlator_0 to correlator_3 from west to east above the corridor, with
# plain channels between them.
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
  utl::error FLW 40 "expected $partition_count partitions, found [llength $partitions]"
}
set partition_y [on_grid $corridor_top $core_bottom $row_y]
set index 0
foreach name $partitions {
  set x [expr {$west_width + $index * ($partition_width + $channel_width)}]
  place_macro -macro_name $name -location [list [on_grid $x $core_left $site] $partition_y] \
    -orientation R0 -exact
  incr index
}

# Rows between the partitions' north edge and the die edge would strand
# cells in a strip that no supply strap reaches, so they are removed.
set partition_top [expr {round(($partition_y + $partition_height) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $partition_top} {
    odb::dbRow_destroy $row
  }
}

# Keep-out ring around each partition, so that corridor cells stay clear
# of its pins
set halo [expr {round($macro_halo * $dbu)}]
foreach name $partitions {
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# The top grid's TopMetal1 straps stop at their last via below the
# keep-out ring, so the VDD rail of the row just below it was fed only from
# the corridor's ends (1.58% drop, run 16). That row keeps only its parts
# in the west and east regions.
set ring_bottom   [expr {round(($partition_y - $macro_halo) * $dbu)}]
set row_height    [expr {round($row_y * $dbu)}]
set corridor_west [expr {[[[$block findInst [lindex $partitions 0]] getBBox] xMin] - $halo}]
set corridor_east [expr {[[[$block findInst [lindex $partitions end]] getBBox] xMax] + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $ring_bottom || [$box yMax] <= $ring_bottom - $row_height} {
    continue
  }
  set row_site    [$row getSite]
  set site_width  [$row_site getWidth]
  set row_orient  [$row getOrient]
  set row_name    [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set last_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($corridor_west - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${row_name}_west $row_site $origin_x $origin_y $row_orient HORIZONTAL \
      $west_sites $site_width
  }
  set east_x [expr {$origin_x + (($corridor_east - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($last_x - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${row_name}_east $row_site $east_x $origin_y $row_orient HORIZONTAL \
      $east_sites $site_width
  }
}

# No cells in the channels between partitions
set channel_bottom [expr {round($partition_y * $dbu)}]
set channel_top    [expr {round(($partition_y + $partition_height) * $dbu)}]
foreach west_name [lrange $partitions 0 end-1] east_name [lrange $partitions 1 end] {
  set west_edge [[[$block findInst $west_name] getBBox] xMax]
  set east_edge [[[$block findInst $east_name] getBBox] xMin]
  set blockage [odb::dbBlockage_create $block $west_edge $channel_bottom $east_edge $channel_top]
}

# -----------------------------------------------------------------------------
# Sample-buffer SRAMs
# -----------------------------------------------------------------------------
# Stacked in the west region, flush with the core's west and north edges.
# The first by name stays R0 with its pins facing down, the second is MX
# with its pins up.
set buffers [instances_of $macro_master]
if {[llength $buffers] != 2} {
  utl::error FLW 41 "expected two $macro_master instances, found [llength $buffers]"
}
set master      [[$block findInst [lindex $buffers 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_hgt   [expr {double([$master getHeight]) / $dbu}]

set macro_x $core_left
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_hgt) / $row_y) * $row_y}]
set south_y [expr {$core_bottom + floor(($north_y - $core_bottom - $macro_row_height - $macro_hgt) / $row_y) * $row_y}]

foreach name $buffers y [list $north_y $south_y] orient {R0 MX} {
  place_macro -macro_name $name -location [list $macro_x $y] -orientation $orient -exact
}

foreach name $buffers {
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Input link and clock on the west edge, in groups of their own, and the
# output link on the east edge
set side_groups [concat [lmap {patterns centre} $west_pin_centres {list $patterns $centre 0.40}] \
  [list [list [dict get $pin_groups east] $east_pin_centre [expr {$die_width - 0.40}]]]]
set west_placed {}
foreach group $side_groups {
  lassign $group patterns centre x
  set names [ports_in_order $patterns]
  if {$x < 1.0} {
    lappend west_placed {*}$names
  }
  set y [on_grid [expr {$centre - ([llength $names] - 1) * $side_pin_pitch / 2}] 0 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.80 0.20} \
      -force_to_die_boundary
    set y [expr {$y + $side_pin_pitch}]
  }
}
if {[lsort $west_placed] ne [lsort [ports_in_order [dict get $pin_groups west]]]} {
  utl::error FLW 42 "west pin groups do not place exactly the west ports"
}

# Scan pins on the south edge, at the corridor's west end
set x [on_grid $west_width 0 0.48]
foreach name [ports_in_order [dict get $pin_groups south]] {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.40] -pin_size {0.20 0.80} \
    -force_to_die_boundary
  set x [expr {$x + $south_pin_pitch}]
}

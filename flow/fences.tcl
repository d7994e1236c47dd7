# -----------------------------------------------------------------------------
# fences.tcl: corridor blockage for the top's global placement, and cells
# moved into their region after it
# -----------------------------------------------------------------------------
# The top's logic belongs in its west and east regions, and the corridor
# holds only buses, their repeaters and the clock trunk. Global placement
# therefore sees the whole span between the regions blocked. The blockage
# is lifted before repair, so that repeaters can stand in the corridor.
#
# Fences by module were tried as well: with both clusters fenced the
# placer diverged and legalization failed near the sample-buffer SRAMs,
# and with only the east cluster fenced the placer's repair stopped with
# RSZ-2008 (run 10).

proc fence_before_placement {} {
  global fence_regions
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes [lsort -real -index 0 [dict values $fence_regions]]
  set west_edge [expr {round([lindex $boxes 0 2] * $dbu)}]
  set east_edge [expr {round([lindex $boxes end 0] * $dbu)}]
  set ::fence_blockage [odb::dbBlockage_create $block $west_edge [$core yMin] $east_edge [$core yMax]]
  hold_region_cells
}

proc fence_after_placement {} {
  odb::dbBlockage_destroy $::fence_blockage
  move_region_cells
}

# Cells named in a level's region_cells, by region
proc region_members {region} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern [dict get $::region_cells $region] {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  if {![dict size $members]} {
    utl::error FLW 70 "no cell matches the $region region's cells"
  }
  return $members
}

# During global placement those cells stand fixed in a grid of 8 um pitch
# at their region's centre (stacked on one point, they stopped the
# placer's buffering with RSZ-2008), so that the logic between them and the region's other cells is
# placed in the region too. Left free, the placer had put them and the
# selection logic that feeds them in the east cluster (run 18).
proc hold_region_cells {} {
  global fence_regions region_cells
  if {![info exists region_cells]} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {region patterns} $region_cells {
    lassign [dict get $fence_regions $region] x0 y0 x1 y1
    set members [region_members $region]
    set side  [expr {int(ceil(sqrt([dict size $members])))}]
    set index 0
    dict for {name inst} $members {
      set x [expr {($x0 + $x1) / 2.0 + 8.0 * ($index % $side - $side / 2)}]
      set y [expr {($y0 + $y1) / 2.0 + 8.0 * ($index / $side - $side / 2)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr index
    }
  }
}

# After global placement, they go to the centre of the cells that they
# connect to inside the region, over nets of up to 256 pins (reset, scan
# enable and clock nets are left out). Legalization then spreads them.
proc move_region_cells {} {
  global fence_regions region_cells
  if {![info exists region_cells]} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  dict for {region patterns} $region_cells {
    lassign [lmap value [dict get $fence_regions $region] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set members [region_members $region]
    set xs {}
    set ys {}
    dict for {name inst} $members {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 256} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $members [$neighbour getName]] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          lassign [$neighbour getLocation] x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {![llength $xs]} {
      utl::error FLW 71 "the $region region's cells connect to nothing inside it"
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    dict for {name inst} $members {
      $inst setPlacementStatus PLACED
      $inst setLocation $cx $cy
    }
    puts [format "Moved %d cells to the %s region at (%.1f, %.1f), the centre of %d pins they connect to" \
      [dict size $members] $region [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $xs]]
  }
}

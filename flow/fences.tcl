# -----------------------------------------------------------------------------
# fences.tcl: corridor blockage for the top's global placement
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
}

proc fence_after_placement {} {
  odb::dbBlockage_destroy $::fence_blockage
}

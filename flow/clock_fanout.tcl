# -----------------------------------------------------------------------------
# clock_fanout.tcl: split clock buffers over the fanout limit
# -----------------------------------------------------------------------------
# The tree builder can leave a buffer with more loads than it was given
# (16 behind one clock gate in run 16), against the kit's fanout limit of
# 8. Such a buffer gets a twin on the same input, which takes the eastern
# half of its loads. A twin adds a load to its input net, so the split is
# repeated until no buffer is over the limit.

proc clock_fanout_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set pin [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [$inst getLocation] x y
    return [list [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}] [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::clock_twins 0

proc split_clock_fanout {max_loads} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set split 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [clock_fanout_centre $iterm] x y
          lappend loads [list $x $iterm]
        }
      }
      if {[llength $loads] <= $max_loads} {
        continue
      }

      set loads [lsort -integer -index 0 $loads]
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
      set twin [odb::dbInst_create $block [$inst getMaster] "clkbuf_twin_$::clock_twins"]
      set twin_net [odb::dbNet_create $block "clknet_twin_$::clock_twins"]
      incr ::clock_twins
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      set xs {}
      set ys {}
      foreach entry $moved {
        set iterm [lindex $entry 1]
        lassign [clock_fanout_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $twin setPlacementStatus PLACED
      puts "Split [$inst getName]: [llength $moved] of [llength $loads] loads to [$twin getName]"
      incr split
    }
    if {!$split} {
      return
    }
  }
  utl::warn FLW 81 "clock buffers still over $max_loads loads after six rounds of splitting"
}

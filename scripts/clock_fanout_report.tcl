# -----------------------------------------------------------------------------
# clock_fanout_report.tcl: loads on each clock net after routing
# -----------------------------------------------------------------------------
# Walks the clock network from the clk port through buffers, inverters and
# clock gates, and counts each net's loads with the antenna diodes that
# routing added.

set database $::env(FANOUT_DB)
set report   $::env(FANOUT_OUT)
if {![file exists $database]} {
  puts "clock fanout: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "clock fanout: no clk port in $database"
  exit 1
}

# Clock network
set pending [list [$clock_port getNet]]
set seen [dict create]
set rows {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
      incr diodes
      continue
    }
    set output ""
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
    } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  lappend rows [list [$net getName] $loads $diodes]
}
if {[llength $rows] < 2} {
  puts "clock fanout: the clock network of $database has [llength $rows] net"
  exit 1
}

# Report
set histogram [dict create]
set with_diodes {}
set largest 0
foreach row $rows {
  lassign $row name loads diodes
  dict incr histogram $loads
  set largest [expr {max($largest, $loads)}]
  if {$diodes} {
    lappend with_diodes $row
  }
}
set handle [open $report w]
puts $handle "Clock nets of [$block getName]: [llength $rows], at most $largest loads"
puts $handle ""
puts $handle [format "%-8s %6s" loads nets]
foreach loads [lsort -integer [dict keys $histogram]] {
  puts $handle [format "%-8d %6d" $loads [dict get $histogram $loads]]
}
puts $handle ""
puts $handle "Clock nets with antenna diodes: [llength $with_diodes]"
foreach row $with_diodes {
  puts $handle [format "  %-60s %3d loads, %d diodes" {*}$row]
}
close $handle
puts [exec cat $report]

# -----------------------------------------------------------------------------
# partition_antennas.tcl: antenna ratios of the top's partition nets
# -----------------------------------------------------------------------------
# Reads the top's routed DEF with a partition abstract, and reports the
# worst cumulative antenna ratio that check_antennas finds on every net that
# enters or leaves a partition. It fails on a ratio over its limit, and on a
# net into a partition input that the check cannot judge, which is what an
# abstract without pin antenna figures gives. PARTITION_DIODES=remove
# disconnects the diodes at the partition edge first, to show what they
# protect.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set def_file  [setting ANTENNA_DEF build/hop_estimator/6_final.def]
set abstract  [setting ANTENNA_PARTITION_LEF build/correlator/views/correlator.lef]
set diodes    [setting PARTITION_DIODES keep]
set out       [setting ANTENNA_OUT build/checks/partition_antennas_$diodes.rpt]

foreach file [list $def_file $abstract] {
  if {![file exists $file]} {
    puts "PARTITION ANTENNAS FAIL: missing $file"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_lef $abstract
read_def $def_file

set block [ord::get_db_block]
set removed 0
if {$diodes eq "remove"} {
  foreach inst [$block getInsts] {
    if {[string match partition_diode_* [$inst getName]]} {
      [$inst findITerm A] disconnect
      incr removed
    }
  }
}

# -----------------------------------------------------------------------------
# Nets at the partition edge
# -----------------------------------------------------------------------------
set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "correlator"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict lappend nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]:[[$iterm getMTerm] getIoType]"
    }
  }
}

# Worst cumulative ratio against its required ratio, over every gate and
# layer of a net's verbose report
proc worst_ratio {file} {
  set handle [open $file]
  set worst {0.0 0.0 0.0 -}
  set ratio ""
  set pin "-"
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> found]} {
      set pin $found
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$required > 0 && $ratio / $required > [lindex $worst 2]} {
        set worst [list $ratio $required [expr {$ratio / $required}] $pin]
      }
      set ratio ""
    } elseif {[regexp {Required ratio:} $line]} {
      set ratio ""
    }
  }
  close $handle
  return $worst
}

set report [open $out w]
puts $report "# partition nets of $def_file, abstract $abstract, edge diodes: $diodes ($removed disconnected)"
puts $report [format "%-40s %-44s %9s %9s %6s %s" net partition_pins ratio required share gate]
set violated 0
set unseen 0
set blind 0
set scratch [file join [file dirname $out] partition_antennas_net.rpt]
foreach name [lsort [dict keys $nets]] {
  check_antennas -net $name -verbose -report_file $scratch
  lassign [worst_ratio $scratch] ratio required share gate
  # A net into a partition input always ends on a gate, so a net that the
  # check cannot judge there means an abstract without antenna figures.
  if {$required == 0} {
    incr unseen
    if {[string match *:INPUT* [dict get $nets $name]]} {
      incr blind
    }
  }
  if {$share > 1.0} {
    incr violated
  }
  set pins [join [dict get $nets $name] ,]
  puts $report [format "%-40s %-44s %9.2f %9.2f %6.3f %s" $name $pins $ratio $required $share $gate]
}
file delete $scratch
set summary "[dict size $nets] partition nets, $violated over their cumulative ratio, $unseen with no gate that the check could judge ($blind into a partition input)"
puts $report $summary
close $report
if {$violated || $blind} {
  puts "PARTITION ANTENNAS FAIL ($diodes): $summary"
  exit 1
}
puts "PARTITION ANTENNAS PASS ($diodes): $summary"

# -----------------------------------------------------------------------------
# pdn.tcl: supply connections and power grid
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

load_design $results/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ${design}_pdn.tcl]
pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_power_grid -net VDD -error_file $reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $reports/pdn_VSS.rpt

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 30 "[llength $floating] supply pins are unconnected: [lrange $floating 0 4]"
}

write_db $results/3_pdn.odb

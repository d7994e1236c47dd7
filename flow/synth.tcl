# -----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level to the slow corner
# -----------------------------------------------------------------------------
yosys -import

set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set cell_lib $::env(STDCELL_SLOW_LIB)

# -----------------------------------------------------------------------------
# Kit cells and macros
# -----------------------------------------------------------------------------
# Read as black boxes so that instantiated kit cells, the scan clock gate
# among them, survive to the netlist.
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$::env(MACRO_SLOW_LIBS)

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach folder $::env(RTL_INCLUDES) {
  lappend slang_args -I $folder
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Slang gives each black-box instance the module's internal parameters,
# which the netlist readers downstream reject, so they are dropped.
foreach module $::env(BLACKBOXES) {
  set cells [yosys tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
# Clock gates come only from the RTL wrapper, so the mappers never pick them.
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

# The flow's area script maps for delay against the clock period, and on
# this kit gives faster logic than its speed script.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Flops take the names of their registers, which the constraints use.
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_logic_cells.txt select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d
tee -o $reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(MACRO_SLOW_LIBS) {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

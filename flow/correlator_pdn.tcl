# -----------------------------------------------------------------------------
# correlator_pdn.tcl: partition grid with TopMetal1 supply pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# Metal1 rails join the TopMetal1 straps directly, which are also the
# partition's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset [expr {$supply_pitch / 2}]
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# The SRAM supplies run upright on Metal4, so Metal5 straps cross them and
# carry them up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_layer]

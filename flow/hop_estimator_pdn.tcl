# -----------------------------------------------------------------------------
# hop_estimator_pdn.tcl: top grid up to TopMetal2
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# Metal1 rails join TopMetal1 straps, which TopMetal2 straps cross. The
# TopMetal2 straps are the top's supply pins. TopMetal2 is the kit's top
# metal, so the chip can only join them from the side: they run to the
# west and east edges of the outline.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width -pitch $vertical_pitch \
  -offset [expr {$vertical_pitch / 2}]
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
  -offset [expr {$supply_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $vertical_layer]
add_pdn_connect -grid core -layers [list $vertical_layer $supply_layer]

# -----------------------------------------------------------------------------
# Sample-buffer SRAM grid
# -----------------------------------------------------------------------------
# Metal5 straps cross the SRAMs' upright Metal4 supplies.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $vertical_layer]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# The top's TopMetal2 straps pass over each partition and drop onto its
# TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $vertical_layer $supply_layer]

# -----------------------------------------------------------------------------
# correlator.tcl: partition settings by flow stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is fixed at RTL freeze: the cells and SRAMs after the clock
# tree and hold repair fill 52% of the core (specification 6).
set die_width           780.00
set die_height         1350.00
set core_margin           4.80

set min_signal_layer    Metal2
set max_signal_layer    Metal5

# Accumulator SRAMs, unturned, bank 0 on the north edge and bank 1 below it
set macro_master        RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_north         *u_bank0_ram.u_macro
set macro_south         *u_bank1_ram.u_macro
set macro_orient        [dict create $macro_north R0 $macro_south MX]
set macro_row_height     60.00
set macro_halo           10.00
set sram_read_registers {u_accumulator.stored_value u_accumulator.readout_capture}

# South-edge pins, west to east, one group for each interface
set pin_layer           Metal2
set pin_pitch             4.80
set pin_group_gap        24.00
set pin_groups {
  broadcast        {broadcast_valid broadcast_sample[*] broadcast_chip broadcast_control[*]}
  readout_request  {readout_enable readout_bank readout_address[*]}
  readout_data     {readout_valid readout_data[*]}
  control          {clk rst_n partition_index[*]}
  scan             {scan_en test_mode scan_in[*] scan_out[*]}
}
set pin_sides           [dict create south [concat {*}[dict values $pin_groups]]]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width            0.44
set strap_layer         Metal5
set strap_width           2.00
set strap_pitch          20.16
set supply_layer        TopMetal1
set supply_width          5.00
set supply_pitch         75.60

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set max_chain_length      1300
set place_density         0.62
set place_routability_driven 1

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
set cts_cluster_size         8
set cts_cluster_diameter    60
set cts_buffer_distance    100
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set setup_margin          0.10
set hold_margin           0.08

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode       sg13g2_antennanp
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2}

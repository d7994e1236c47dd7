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
# Leaves of at most seven sinks, so that an antenna diode still fits
# under the kit's fanout limit of 8, over a wider diameter, with a
# buf_16 tree and buf_8 cluster drivers. The stock tree of 60 um clusters
# spent 9.8 mW on 719 buffers at placement, this one 7.7 mW, with the
# sinks' spread from 0.24 to 0.30 ns (run 30). Branch nets above eight
# loads are split after the tree is built.
set cts_cluster_size         7
set cts_cluster_diameter   150
set cts_buffer_distance    200
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_extra_arguments {-tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load}
set clock_max_loads          8
set clock_pad_buffer     sg13g2_buf_4
set clock_pad_delay          0.12
set setup_margin          0.10
set hold_margin           0.08

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode       sg13g2_antennanp
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2}

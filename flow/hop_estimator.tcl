# -----------------------------------------------------------------------------
# hop_estimator.tcl: top-level settings by flow stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline follows from the partition's own outline, read from its view.
set partition_master    correlator
set partition_count     4
set tech_dbu            [[[ord::get_db] getTech] getDbUnitsPerMicron]
set partition_view      [[ord::get_db] findMaster $partition_master]
set partition_width     [expr {double([$partition_view getWidth]) / $tech_dbu}]
set partition_height    [expr {double([$partition_view getHeight]) / $tech_dbu}]

# The east cluster's cells needed a density of 0.84 in a 250 um region,
# so it has 330 um, and the corridor takes the height that this adds.
set west_width          280.00
set corridor_top        160.00
set channel_width        20.00
set east_gap             40.00
set east_width          330.00
set north_margin         20.00

set die_width  [expr {$west_width + $partition_count * $partition_width +
                      ($partition_count - 1) * $channel_width + $east_gap + $east_width}]
# The outline is 2.5:1, and the strip above the partitions takes the rest
set die_height [expr {$die_width / 2.5}]
if {$die_height < $corridor_top + $partition_height + $north_margin} {
  utl::error FLW 60 "a 2.5:1 outline leaves no room above the partitions"
}
set core_margin           4.80

set min_signal_layer    Metal2
set max_signal_layer    TopMetal2

# Sample-buffer SRAMs in the west region, unturned, pins facing each other
set macro_master        RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_row_height     60.00
set macro_halo           10.00

# Pins by edge, in order from south to north or west to east
set south_pin_pitch       4.80
set side_pin_pitch        4.20
set pin_groups {
  west   {clk rst_n in_valid in_ready in_data[*]}
  east   {out_valid out_ready out_data[*] out_status[*]}
  south  {scan_en test_mode scan_in[*] scan_out[*]}
}
set pin_sides           $pin_groups
# The west edge's clk and rst_n stand at the clock trunk's start. The link's
# pins stand next to the input link, which serves the sample-buffer SRAMs'
# pins and sits just below them: from 380 um, in_ready's path ran 900 um
# north to the hop framing and back (-0.505 ns against its budget, run 18).
set west_pin_centres {
  {clk rst_n}                    380.00
  {in_valid in_ready in_data[*]} 1000.00
}
set east_pin_centre     750.00

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width            0.44
set strap_layer         Metal5
set strap_width           2.00
set strap_pitch          20.16
set vertical_layer      TopMetal1
set vertical_width        5.00
set vertical_pitch       75.60
set supply_layer        TopMetal2
set supply_width          5.00
set supply_pitch         75.60

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------
# Routed nets of over 0.3 pF came out with 1.54 times the capacitance that
# global routing estimated, and nets of 0.1 to 0.3 pF with 1.25 times
# (run 16), mostly the west-to-east nets in the corridor. Repair splits
# wires longer than 1,000 um, since a 2 mm wire on one buf_8 took 1.1 ns.
# A bound of 400 um strung about 20 repeaters and 2.9 ns along one
# crossing of the corridor, where the resizer's own optimum is 1,174 um
# (RSZ-0065, run 18).
set estimate_capacitance_slow   1.40
set max_wire_length          1000

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set max_chain_length      1300
set place_density         0.70
set partition_output_buffer sg13g2_buf_4

# Routability-driven placement reads each partition as fully blocked, since
# its abstract covers Metal1 to TopMetal1, and then spreads the east logic
# along the corridor (paths of 40 ns). Placed without it, the worst path
# is -0.6 ns.
set place_routability_driven 0
set lockup_latch        sg13g2_dllrq_1

# West and east regions (specification 6). Without them the placer spread
# the search along the corridor, whose Metal3 then overflowed 13,326 times
# at global route (run 09).
set fence_regions [dict create \
  west [list $core_margin $core_margin [expr {$west_width - $macro_halo - 1.0}] \
          [expr {$corridor_top + $partition_height}]] \
  east [list [expr {$die_width - $east_width - $east_gap + $macro_halo}] $core_margin \
          [expr {$die_width - $core_margin}] [expr {$corridor_top + $partition_height}]]]

# Cells that global placement put in the east cluster, though the logic
# that they feed lies west: the peak bin's register, which selects three
# centres from the 512 bits of the configuration sets. In the east, each
# path from it through that selection to the centre registers crossed the
# die twice (-1.965 ns, run 18). Held in the west, the crossings are the
# peak bin's way in and the selected centres' way out, each register to
# register. Holding the centre registers there as well pulled the
# frequency tracker's registers west and spread its multiplier along the
# corridor (-40 ns at placement, trial of run 19).
set region_cells [dict create west {
  u_config_registers.selected_bin* u_config_registers.u_bin_gate.*
}]

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Leaf trees as in the partition: at most seven sinks a leaf, a buf_16
# tree and buf_8 cluster drivers (run 30).
set cts_cluster_size         7
set cts_cluster_diameter   150
set cts_buffer_distance    200
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_extra_arguments {-tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load}
set clock_max_loads          8
set clock_gate_span      600.00
# The partitions' trunk and branches (flow/clock_plan.tcl), 40 um above
# the die's south edge. A stage's delay is mostly the buffer's own (about
# 0.12 ns at the slow corner), so the buffers stand 500 um apart.
set clock_trunk_y           40.00
set clock_spacing          500.00
set clock_trunk_buffer     sg13g2_buf_16
set clock_branch_buffer    sg13g2_buf_16
set clock_partition_buffer sg13g2_buf_8
set clock_pad_buffer       sg13g2_buf_4
set setup_margin          0.10
set hold_margin           0.08
# Setup repair inserts no buffers of its own, since it strung 20 x1 buffers
# in a row (4 ns) on a path that crosses the die twice. It removes none
# either: undoing the removal of a long-wire repeater stopped incremental
# global routing with GRT-0228 (run 18).
set setup_repair_moves    sizeup,swap,split

# Leaf groups are trimmed after routing in steps of one pad buffer
# (0.125 ns at the slow corner), and each sample-buffer SRAM is left
# 0.20 ns ahead of the latest group for its read path's sake. With 0.30 ns
# the whole domain spread over 0.609 ns against 0.6 ns, and the read path
# had 0.83 ns to spare (run 19).
set clock_pad_delay       0.125
set sram_clock_lead       0.20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set antenna_diode       sg13g2_antennanp
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2}

# ---------------------------------------------------------------------
# settings.tcl
# Physical settings of the top level
# ---------------------------------------------------------------------

# =====================================================================
# Cells
# =====================================================================
# Clock gates stay where the RTL put them, delay cells come only from hold
# repair and the SRAM input plan, and the rest have no use here
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate*
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
}

# =====================================================================
# Floorplan
# =====================================================================
# Utilization counts the top's cells and the aligner SRAM over the core
# outside the partition array and its keep-out
set utilization        0.64
set row_site           CoreSite
set core_margin        20.0
set max_aspect_ratio   1.3
set max_die_area_mm2   7.0

# Cell area added between synthesis and the layout by repair, the clock
# tree and hold repair. Run F6 measured 15.9% at placement and 20.7% when
# routed, so the top is sized between the two, and both land within two
# points of its utilization.
set area_growth        1.18

# Registers of the north strip by name: the monitors of tracks 4 to 11,
# the residual output registers and the host logic. With their input
# logic they are half of the top's cells. Placement keeps them in the
# strip, and the south strip holds the rest, the monitors of tracks 0 to
# 3 and 12 to 15 among them.
set north_modules      {u_monitor_north.* u_pipeline.res_data* u_regfile.* u_host_core.* u_ahb_slave.*}

# Transport registers of each partition keep to the strip beside its
# pins: the sample registers at bits 32g to 32g+31 and the residual
# registers at bits 40g to 40g+39. Those of the northern partitions join
# the north strip's region. A region is closed to all other cells, so a
# southern partition's band is only as deep as its registers need at the
# region density.
set transport_samples  u_pipeline.group_adc_data
set transport_residues u_pipeline.res_transport
set region_density     0.5

# =====================================================================
# Partitions
# =====================================================================
# Instance, column, row and orientation in the 2 x 2 array
set group_master       ftc_group
set group_slots        {u_group0 0 0 R0 u_group1 0 1 MX u_group2 1 1 R180 u_group3 1 0 MY}
set group_channel      40.0
set group_halo         8.0

# =====================================================================
# Aligner SRAM
# =====================================================================
set sram_master        RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_orientation   MX
set macro_halo         10.0
set sram_pin_channel   30.0
set sram_east_column   60.0
set sram_pin_density   50
set sram_delay_cell    sg13g2_dlygate4sd3_1
# Last load of the output delay tables, in pF
set sram_output_cap    0.064
# Flip-flops, scan or not
set register_cells     sg13g2_*dfr*

# =====================================================================
# Pins
# =====================================================================
set pin_layer_side     Metal3
set pin_layer_edge     Metal2
set pins_south         {adc_data* adc_valid}
set pins_north         {res_data* res_valid}
set pins_west          {wr_bits* wr_phase* wr_valid}
set pins_east          {ahb_* fabric_clk fabric_rst_n scan_*}
set pins_southwest     {core_clk core_rst_n}
set pin_corner_span    60.0
set pin_side_reach     60.0

# =====================================================================
# Power grid
# =====================================================================
# TopMetal2 straps wider than 5 um keep 5 um from their neighbours, the
# kit's wide-line rule. The ring's lines stay at 5 um, so it fits the
# core margin at the usual spacing.
set ring_width         5.0
set ring_spacing       2.5
set ring_offset        2.5
set rail_width         0.44
set tm1_strap_width    4.0
set tm1_strap_pitch    100.0
set tm2_strap_width    10.0
set tm2_strap_spacing  5.0
set tm2_strap_pitch    90.0
set macro_strap_layer  Metal5
set macro_strap_width  2.0
set macro_strap_pitch  20.16
set macro_strap_offset 5.04

# =====================================================================
# Routing
# =====================================================================
set min_routing_layer  Metal2
set max_routing_layer  TopMetal1
# Over 900 nets run between the south and north strips, upright on
# TopMetal1 over the partitions and on Metal2 and Metal4 in the channel
# and the margins, so those layers keep little back
set route_adjustments  {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Layers closed to signal wires in the die's margins beside the array
set margin_layers      {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Diodes beside partition pins further than this from a row are left out
set antenna_cell       sg13g2_antennanp
set antenna_reach      40.0
set antenna_margin     10
set antenna_rounds     3

# Slew and load kept in hand by the design repair on the global routes,
# in percent of each limit
set route_slew_margin  10
set route_cap_margin   10

# Extra wire capacitance kept in hand by the repair on extracted wires
set wire_allowance     0.12

# =====================================================================
# Placement
# =====================================================================
set place_density      0.72
set place_seed         1
set setup_margin       0.05
set hold_margin        0.05

# =====================================================================
# Scan
# =====================================================================
# Chain and clock of the top's own chains. Chains 0 to 7 pass through the
# partitions.
set scan_chains        {8 core_clk 9 core_clk 10 core_clk 11 fabric_clk}
set scan_first_stage   {(^|\.)stage1($|\$)}
set scan_buffer_cell   sg13g2_buf_4

# Chain ports by clock, chains 0 to 10 on core_clk and 11 on fabric_clk
set core_scan_in       {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set core_scan_out      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
set fabric_scan_in     {scan_in[11]}
set fabric_scan_out    {scan_out[11]}

# =====================================================================
# Clock H-tree
# =====================================================================
# A Metal5 stage of 800 um at twice the width loads a buffer with about
# 0.2 pF. TopMetal1 has a fifth of the resistance, so its stages can be
# three times as long.
set htree_clock        core_clk
set htree_buffer       sg13g2_buf_16
set htree_layers       Metal5-TopMetal1
set htree_stage_length {Metal5 800.0 TopMetal1 2400.0}
set htree_ndr_width    {Metal5 *2}
set htree_ndr_spacing  {Metal5 *2 TopMetal1 *1}

# The centre rows keep out of the partitions' keep-outs, which also keeps
# the rails and the pads' via stacks at the rows' ends clear of the
# abstracts, which obstruct every layer up to the partitions' edges
set centre_row_clearance $group_halo

# =====================================================================
# Clock trees
# =====================================================================
# The kit's fanout limit of 8 binds the clock nets too. No skew is built
# on purpose, so the later repairs leave the tree as it stands. With skew
# allowed they moved the aligner SRAM's clock 0.5 ns ahead of its
# registers for the read path.
set clock_gate_cells   sg13g2_*lgcp_*
# Cells that a clock passes through on its way to the registers
set clock_tree_cells   [list sg13g2_buf_* sg13g2_inv_* $clock_gate_cells]
set cts_cluster_size   8
set cts_max_skew       0

# The partitions' shift-mode reset follows the H-tree
set reset_input        core_rst_n
set reset_port         scan_rst_n
set reset_buffer_cell  sg13g2_buf_8

# Each partition's functional reset pin, driven by a register of its own
set partition_reset_port core_rst_n

# Tie cells of the partitions' constant link inputs, with their output
# pins
set link_ports         lnk_*
set tie_cells          {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_fanout         8

# The top's registers are brought within this much of the partitions'
# by buffers at the centre, and the strips within this much of each
# other by buffers at the early strip's root
set balance_pad_cell   sg13g2_buf_4
set balance_tolerance  0.08
set balance_pad_limit  20

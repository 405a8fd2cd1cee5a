# ---------------------------------------------------------------------
# settings.tcl
# Physical settings of the channel-group partition
# ---------------------------------------------------------------------

# =====================================================================
# Cells
# =====================================================================
# Clock gates stay where the RTL put them, and the rest have no use here
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
}

# =====================================================================
# Floorplan
# =====================================================================
# Utilization is the routed cell area over the core less the macros
set utilization        0.62

# Cell area over the synthesized scan cell area, for the outline. Port
# buffers and SRAM delay cells added 6.1% up to placement in run F1, and
# the clock tree and repair 10.2% up to routing in run G6. The floorplan
# check holds the placed partition to the target within 2 points, so the
# outline is sized between the two. Run F6 placed it at 60.5% and routed
# it at 61.8%.
set area_growth        1.085
set row_site           CoreSite
set core_margin_x      10.08
set core_margin_y      11.34

# =====================================================================
# Macros
# =====================================================================
set sram_master        RM_IHPSG13_2P_256x32_c2_bm_bist
# Cells of the SRAM layout that hold no shapes
set sram_empty_cells   {RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)}
set macro_halo         10.0
set macro_pair_gap     7.56
# The west channel carries the wires between the two logic bands. At
# 40.32 um it held the most crowded gcells of global routing beside the
# SRAM pair, and the routed setup slack was 0.1 ns lower.
set macro_west_channel 60.48

# =====================================================================
# Pins
# =====================================================================
set pin_layer_side     Metal3
set pin_layer_north    Metal4
set pin_layer_south    Metal2
set link_pin_tracks    4
set link_corner_offset 20.0
set pin_end_margin     5.0

# =====================================================================
# Power grid
# =====================================================================
set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        2.20
set strap_pitch        75.60
set strap_offset       13.60
set macro_strap_layer  Metal5
set macro_strap_width  2.00
set macro_strap_pitch  20.16
set macro_strap_offset 5.04

# =====================================================================
# Routing
# =====================================================================
# Metal1 holds the rails and is reached by the router for pin access only
set min_routing_layer  Metal2
set max_routing_layer  Metal5
# Global routing may use every track. A share kept back on the lower
# layers (0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflowed beside
# the SRAM pair, and detailed routing closes in seconds without it.
set route_adjustments  {Metal2-Metal5 0.0}
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
# Plain fill only, because the kit's decap cells break rule M1.b
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# =====================================================================
# Placement
# =====================================================================
set place_density      0.70
set place_seed         1

# =====================================================================
# Clock tree and repair
# =====================================================================
set cts_cluster_size   8
set cts_max_skew       0.15
# Hold into the SRAMs needs this much over the library's checks
set hold_margin        0.10
# On extracted wires hold is kept to a smaller margin. The clock tree
# stage's repair leaves most hold ends just above 0.10 ns on estimated
# wires, and extraction moves some a little below it: the repair with the
# full margin then added 174 buffers to lift ends that stood at 0.063 ns
# and more, which took the partition's hold buffering to 2.00% of its
# cell area (own check, run E2). Sign-off read hold about 0.03 ns below
# the flow's last figure (run F1), so 0.07 ns keeps a margin there.
set route_hold_margin  0.07
# Setup slack kept on routed wires, against the extraction at sign-off
set route_setup_margin 0.10

# =====================================================================
# Scan
# =====================================================================
set scan_chains        2
set scan_strip_height  40.0
# First stages of the synchronizers, which must never end a chain
set scan_first_stage   {(^|\.)stage1($|\$)}
set scan_buffer_cell   sg13g2_buf_4

# =====================================================================
# SRAM inputs
# =====================================================================
set sram_delay_cell    sg13g2_dlygate4sd3_1

# ============================================================================
# rrc_top.cfg.tcl : macro settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set row_height            3.78
set site_width            0.48
set core_margin_x         3.84
set core_margin_y         3.78

# The tiles stand on the core's bottom edge. The band above them carries the
# clock trunk, the reset, scan-enable and ready wires and their buffers to
# the tiles' north pins and across to the east region. It takes at least
# these rows, and more where the outline would pass the aspect limit.
set south_strip_rows      0
set north_band_rows       5
set aspect_limit          3.3

# Regions from west to east: the renderer, the coverage column, the middle
# region, the line buffer column, the window strip, the tiles and the east
# region. The renderer's zone, from the west edge to the line buffers, is
# sized for its cells at this share of its core outside the coverage
# memories and their halos. With the written-word flags beside the coverage
# reader the zone routed at 55%, and the window strip needs 110 um for the
# wires that run along the line buffers' east ends. Each memory column takes the width of its widest memory. The fit sums
# stand a halo from the last tile, whose pins beside them are unused. The
# channels between the tiles carry only the straight wires between facing
# pins.
set render_utilization    0.55

# Release 3.0 keeps release 2.2's outline, so the renderer's region takes
# the width that this leaves, whatever its cells
set die_width_kept        4082.40
set middle_width          193.52
set window_gap            110.0
set tile_channel          4.80
set east_strip            0.0

# Memories face each other in pairs across a channel of rows, which holds
# the read registers at their DOUT pins. The fit sums stand turned in pairs
# across channels of sites, the two pairs back to back.
set sram_channel          79.38
# The camera bus to the first tile crosses the east end of the gain table's
# channel, which was one or two tracks short at 21 rows
set gain_channel          94.50
set sums_channel          76.8
set sums_back             10.0
set turned_memories       {u_fit_sums.*}
set sram_halo             10.0
set pin_edge_halo         5.0
set read_strip            20.0

# Units by the zone that holds them in global placement: the renderer up
# to the line buffer column, the line buffers' units from there to the
# tiles, and the east region. The written-word flags join the coverage
# reader, which reads them, since the line-buffer column has room that the
# window logic leaves free.
set unit_zones {
  render {u_ref_in u_render}
  lines  {u_cov_read u_window u_render.u_flags}
  east   {u_fit_sums u_fit_solve u_res_out}
}
set wire_channels         {u_render u_window}

set west_pins {
  clk_px rst_n s_cam_tdata s_cam_tvalid s_cam_tlast s_cam_tuser
  s_ref_tdata s_ref_tvalid s_ref_tlast scan_en scan_in
}
set east_pins {
  s_ref_tready m_res_tdata m_res_tvalid m_res_tlast m_res_tuser scan_out
}
set edge_pin_layer        Metal3
set edge_pin_size         {1.0 0.2}

# The camera inputs cross the coverage column in one group
set camera_ports          {s_cam_tdata s_cam_tvalid s_cam_tlast s_cam_tuser}

# Outputs are held close to the result bus of the last tile, at this pitch,
# so that the output registers need no wires along the east edge.
set east_pin_pitch        2.52

# The reset synchronizer stays out of the chains. It sits in the north band
# at the middle of the die, where its tree reaches both ends soonest.
set scan_exclude          {u_reset_sync.*}
set reset_sync_cells      {u_reset_sync.*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails reach TopMetal1 through via stacks, TopMetal2 straps are the supply
# pins, Metal5 crosses the memories' Metal4 supply pins and TopMetal1 lands
# on the tiles' Metal5 straps. On a turned memory the Metal4 supply pins
# run along Metal5, so TopMetal1 straps cross them instead.
set grid_pin_layers       {TopMetal2}
set rail_width            0.44
#                       layer      width   pitch   offset
set grid_straps {
                       {TopMetal1  2.20    75.60   13.60}
                       {TopMetal2  2.20    75.60   13.60}
}
set grid_connects {
  {Metal1 TopMetal1}
  {TopMetal1 TopMetal2}
}
set macro_grids {
  {memories
    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    {{Metal5 2.20 20.00 5.00}}
    {{Metal4 Metal5} {Metal5 TopMetal1}}
    {R0 MX MY R180}}
  {turned_memories
    {RM_IHPSG13_2P_256x32_c2_bm_bist}
    {{TopMetal1 2.20 20.00 5.00}}
    {{Metal4 TopMetal1} {TopMetal1 TopMetal2}}
    {R90 R270 MXR90 MYR90}}
  {tiles
    {rrc_tile}
    {}
    {{Metal5 TopMetal1}}}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers         Metal2-Metal5
set place_density         0.66
# Swollen cells overfilled the zones' narrow strips, the window strip
# above all, so the top places without it.
set place_routability     {}
set placement_regions     {zone_render zone_lines zone_east}

# The written-word flags packed into the strip beside the line buffers'
# east ends, and their read and clear wires overflowed it
set padded_units          {u_render.u_flags}
set padding_sites         1
set setup_margin          0.0

# Clock nets keep to the two upper layers, where global routing finds the
# room that the estimates assume. Detoured through the crowded lower layers,
# they skewed the tree after placement and nearly tripled the hold buffers.
set clock_layers          Metal4-Metal5

# Chains run through the west region, the four tiles and the east region
set scan_chains           8
set scan_column_um        10.0
#                       x range                     from                   to
set scan_segments {
                       {0             u_tile0:xMin  port:scan_in           pin:u_tile0/scan_in}
                       {u_tile3:xMax  1e6           pin:u_tile3/scan_out   port:scan_out}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer     sg13g2_buf_16
set clock_leaf_buffers    {}

# The trunk keeps its buf_16 root, without which hold repair took five
# times the buffers (run 021). The roots under the clock gates drive about
# five buffers each and are sized down to buf_8.
set clock_gate_root_buffer sg13g2_buf_8
set clock_max_skew        0.15

# Wide-spaced clock nets take two tracks each. The tree builder gave 660 of
# the top's clock nets the rule, and five of them crossed the last gcell
# over capacity at a coverage channel's end. Only the root keeps it.
set clock_ndr             root_only
set hold_margin           0.03

# Memory clock pins are tapped this far ahead of the registers. The buffer
# at a memory drives only its own clock pins a few microns away, and the
# smallest size loads the tap least.
set early_clock_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set early_clock_pins      {A_CLK B_CLK}
set early_clock_lead      0.5
set early_clock_allowance 0.15
set early_clock_buffer    sg13g2_buf_2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_hold_margin     0.03
set route_setup_margin    0.0

# The top's nets are routed without timing weights. On four placements
# that left as many or fewer gcells over at the coverage column (3 for 4,
# 2 for 6, 1 for 7, 6 for 6), and the top has room in setup at global route.
set route_critical_nets   0
set route_relief_rounds   2

# The vertical layers keep less reserve than in release 1.1 (0.65 on
# Metal2, 0.15 on Metal4). On the release 2.0 netlist the gcells left over
# were one track short on them beside the coverage column and the flags,
# and detailed routing finished clean on every such placement.
set route_adjustments {
  Metal2 0.55
  Metal3 0.50
  Metal4 0.10
  Metal5 0.15
}
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

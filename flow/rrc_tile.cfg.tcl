# ============================================================================
# rrc_tile.cfg.tcl : tile settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_rows            350
set core_margin_x       3.84
set core_margin_y       3.78

# The outline of release 2.2, which release 3.0 keeps. Its width was set by
# the cells at 62% of the core; the power logic of release 3.0 takes them
# to about 65%.
set die_width           425.76

# Buses from south to north, west port first
set edge_buses {
  {scan_in  scan_out}
  {w_upd_o  e_upd_i}
  {w_fit_i  e_fit_o}
  {w_res_i  e_res_o}
  {w_ref_i  e_ref_o}
  {w_cam_i  e_cam_o}
  {w_cfg_i  e_cfg_o}
}
set edge_pin_layer      Metal3
set edge_pin_size       {1.0 0.2}

set north_pins          {scan_en clk_px rst_n}
set north_pin_layer     Metal4
set north_pin_size      {0.2 1.0}
set north_pin_spacing   9.6

set scan_exclude        {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal1 and Metal5 both run east to west, so vertical Metal4 straps join
# the rails to the Metal5 straps that serve as the tile's supply pins.
set grid_pin_layers     {Metal5}
set rail_width          0.44
#                       layer   width   pitch   offset
set grid_straps {
                       {Metal4  2.20    100.0   25.0}
                       {Metal5  2.20    100.0   25.0}
}
set grid_connects {
  {Metal1 Metal4}
  {Metal4 Metal5}
}
set macro_grids         {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal4
set clock_layers        Metal2-Metal4
set place_density       0.68
# Cells swell where routes would fill more than 90% of a gcell. At the
# default aim of 100% the gcells beside the Metal4 straps in the blur lanes
# stayed one track over.
set place_routability   {-routability_driven -routability_target_rc_metric 0.9}
set placement_regions   {}
set padded_units        {}
set padding_sites       0
set setup_margin        0.0

# Chains cross the tile from scan_in to scan_out
set scan_chains         8
set scan_column_um      10.0
#                       x range (um)    from            to
set scan_segments {
                       {0 1e6           port:scan_in    port:scan_out}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The roots under the clock gates are sized down to buf_8. A tree with no
# root buffer and buf_4 leaves took 0.12 mW less in the tile but was about
# 270 ps later, and the top's tree, balanced to it, took 0.82 mW more
# (run 021).
set clock_root_buffer   sg13g2_buf_16
set clock_leaf_buffers  {}
set clock_gate_root_buffer sg13g2_buf_8
set clock_max_skew      0.15
set clock_ndr           half
set hold_margin         0.03
set early_clock_masters {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_hold_margin   0.03

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance,
# which cost the blur stage 0.043 ns against the flow's own extraction.
set route_setup_margin  0.06
set route_critical_nets 10
set route_relief_rounds 2
set route_adjustments {
  Metal2 0.65
  Metal3 0.15
  Metal4 0.15
}
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

// ============================================================================
// tile_chain.sv : camera input and tile array as in the top
// ============================================================================

// Every input that the rest of the top drives into these units is free here,
// and every output is one that the rest of the top reads. The reference,
// camera and configuration buses out of the east tile are left out, because
// the top leaves them unconnected.
module tile_chain
  import rrc_pkg::*;
(
  input  logic                   clk_px,
  input  logic                   rst_n,

  input  logic [CAM_PIX_W-1:0]   s_cam_tdata,
  input  logic                   s_cam_tvalid,
  input  logic                   s_cam_tlast,
  input  logic                   s_cam_tuser,
  input  logic                   camera_primed,
  input  logic [HEIGHT_W-1:0]    camera_height,
  input  logic [REF_W-1:0]       ref_bus,
  input  logic [CFG_W-1:0]       cfg_bus,
  input  logic [UPD_W-1:0]       update_east,

  output logic                   camera_accept,
  output logic                   camera_start,
  output logic                   camera_tuser_drop,
  output logic [RES_W-1:0]       result_bus,
  output logic [FIT_W-1:0]       fit_bus,
  output logic [UPD_W-1:0]       update_west,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan enable is held low, as in every functional mode
  localparam logic SCAN_EN = 1'b0;

  // --------------------------------------------------------------------------
  // Reset and camera input
  // --------------------------------------------------------------------------
  logic             reset_n;
  logic [CAM_W-1:0] cam_bus;

  rrc_reset_sync u_reset_sync (
    .clk         (clk_px),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_n)
  );

  rrc_cam_in u_cam_in (
    .clk               (clk_px),
    .rst_n             (reset_n),
    .scan_en           (SCAN_EN),
    .s_cam_tdata       (s_cam_tdata),
    .s_cam_tvalid      (s_cam_tvalid),
    .s_cam_tlast       (s_cam_tlast),
    .s_cam_tuser       (s_cam_tuser),
    .camera_primed     (camera_primed),
    .camera_height     (camera_height),
    .camera_accept     (camera_accept),
    .camera_start      (camera_start),
    .camera_tuser_drop (camera_tuser_drop),
    .cam_bus           (cam_bus)
  );

  // --------------------------------------------------------------------------
  // Tile array, west to east
  // --------------------------------------------------------------------------
  logic [REF_W-1:0]       ref_chain  [TILES+1];
  logic [CAM_W-1:0]       cam_chain  [TILES+1];
  logic [CFG_W-1:0]       cfg_chain  [TILES+1];
  logic [RES_W-1:0]       res_chain  [TILES+1];
  logic [FIT_W-1:0]       fit_chain  [TILES+1];
  logic [UPD_W-1:0]       upd_chain  [TILES+1];
  logic [SCAN_CHAINS-1:0] scan_chain [TILES+1];

  assign ref_chain[0]      = ref_bus;
  assign cam_chain[0]      = cam_bus;
  assign cfg_chain[0]      = cfg_bus;
  assign res_chain[0]      = '0;
  assign fit_chain[0]      = '0;
  assign scan_chain[0]     = '0;
  assign upd_chain[TILES]  = update_east;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    rrc_tile u_tile (
      .clk_px   (clk_px),
      .rst_n    (reset_n),
      .scan_en  (SCAN_EN),
      .scan_in  (scan_chain[tile]),
      .scan_out (scan_chain[tile+1]),
      .w_ref_i  (ref_chain[tile]),
      .e_ref_o  (ref_chain[tile+1]),
      .w_cam_i  (cam_chain[tile]),
      .e_cam_o  (cam_chain[tile+1]),
      .w_cfg_i  (cfg_chain[tile]),
      .e_cfg_o  (cfg_chain[tile+1]),
      .w_res_i  (res_chain[tile]),
      .e_res_o  (res_chain[tile+1]),
      .w_fit_i  (fit_chain[tile]),
      .e_fit_o  (fit_chain[tile+1]),
      .e_upd_i  (upd_chain[tile+1]),
      .w_upd_o  (upd_chain[tile])
    );
  end

  assign fit_bus     = fit_chain[TILES];
  assign scan_out    = scan_chain[TILES];

  // The result output takes the result fields only with their valid, which
  // opens the clock of its capture registers, and the gain table takes the
  // update fields only with theirs
  assign result_bus  = res_chain[TILES][RES_VALID] ? res_chain[TILES] : '0;
  assign update_west = upd_chain[0][UPD_VALID] ? upd_chain[0] : '0;

endmodule

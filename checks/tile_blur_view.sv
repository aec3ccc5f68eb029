// ============================================================================
// tile_blur_view.sv : blur stage outputs as the prediction reads them
// ============================================================================

// The prediction and its tags load only while blur_valid is set, so the blur
// registers and tags are shown only then. GUARD = 0 shows them in every cycle.
module tile_blur_view
  import rrc_pkg::*;
#(
  parameter bit GUARD = 1'b1
) (
  input  logic                          clk_px,
  input  logic                          rst_n,

  input  logic [CAM_PIX_W-1:0]          s_cam_tdata,
  input  logic                          s_cam_tvalid,
  input  logic                          s_cam_tlast,
  input  logic                          s_cam_tuser,
  input  logic                          camera_primed,
  input  logic [HEIGHT_W-1:0]           camera_height,
  input  logic [REF_W-1:0]              ref_bus,
  input  logic [CFG_W-1:0]              cfg_bus,
  input  logic [UPD_W-1:0]              update_east,

  output logic [TILES-1:0]              blur_valid,
  output logic [TILES*LANES*BLUR_W-1:0] blur,
  output logic [TILES*GAIN_W-1:0]       blur_gain,
  output logic [TILES*OFFSET_W-1:0]     blur_offset,
  output logic [TILES-1:0]              blur_late
);

  tile_chain u_chain (
    .clk_px            (clk_px),
    .rst_n             (rst_n),
    .s_cam_tdata       (s_cam_tdata),
    .s_cam_tvalid      (s_cam_tvalid),
    .s_cam_tlast       (s_cam_tlast),
    .s_cam_tuser       (s_cam_tuser),
    .camera_primed     (camera_primed),
    .camera_height     (camera_height),
    .ref_bus           (ref_bus),
    .cfg_bus           (cfg_bus),
    .update_east       (update_east),
    .camera_accept     (),
    .camera_start      (),
    .camera_tuser_drop (),
    .result_bus        (),
    .fit_bus           (),
    .update_west       (),
    .scan_out          ()
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic shown;

    assign blur_valid[tile] = u_chain.g_tile[tile].u_tile.blur_valid;
    assign shown            = blur_valid[tile] | ~GUARD;

    assign blur_gain[tile*GAIN_W +: GAIN_W]       = shown ? u_chain.g_tile[tile].u_tile.blur_gain : '0;
    assign blur_offset[tile*OFFSET_W +: OFFSET_W] = shown ? u_chain.g_tile[tile].u_tile.blur_offset : '0;
    assign blur_late[tile]                        = shown & u_chain.g_tile[tile].u_tile.blur_late;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign blur[(tile*LANES + lane)*BLUR_W +: BLUR_W] =
        shown ? u_chain.g_tile[tile].u_tile.g_lane[lane].blur : '0;
    end
  end

endmodule

// ============================================================================
// tile_stage_view.sv : stage window of every tile while stage_valid is set
// ============================================================================

// The stage window's columns are read only by their own gates and by the
// blurs' row-sum registers, which load while stage_valid is set
// (tile_stage_guard.tcl checks both on the netlist). A change of the stage
// window's gates that leaves the window equal whenever stage_valid is set
// leaves every row sum, and with them the tile array, equal.
module tile_stage_view
  import rrc_pkg::*;
(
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

  output logic [TILES-1:0]              stage_valid,
  output logic [TILES*WIN_ROWS*TILE_COLS*COV_W-1:0] stage_window
);

  localparam int STAGE_W = WIN_ROWS * TILE_COLS * COV_W;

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
    assign stage_valid[tile] = u_chain.g_tile[tile].u_tile.stage_valid;
    assign stage_window[tile*STAGE_W +: STAGE_W] =
      stage_valid[tile] ? u_chain.g_tile[tile].u_tile.stage_window : '0;
  end

endmodule

// ============================================================================
// rrc_top.sv : Boirota-RRC macro, top level
// ============================================================================

module rrc_top
  import rrc_pkg::*;
(
  input  logic                   clk_px,
  input  logic                   rst_n,

  input  logic [CAM_PIX_W-1:0]   s_cam_tdata,
  input  logic                   s_cam_tvalid,
  input  logic                   s_cam_tlast,
  input  logic                   s_cam_tuser,

  input  logic [63:0]            s_ref_tdata,
  input  logic                   s_ref_tvalid,
  input  logic                   s_ref_tlast,
  output logic                   s_ref_tready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic [RES_DATA_W-1:0]  m_res_tdata,
  output logic                   m_res_tvalid,
  output logic                   m_res_tlast,
  output logic [1:0]             m_res_tuser
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic reset_n;

  rrc_reset_sync u_reset_sync (
    .clk         (clk_px),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_n)
  );

  // --------------------------------------------------------------------------
  // Reference input and renderer
  // --------------------------------------------------------------------------
  logic                ref_ready_next;
  logic                record_valid;
  logic [63:0]         record_data;
  logic [1:0]          record_lanes;
  logic                record_last;
  logic                record_ready;
  logic [CFG_W-1:0]    cfg_bus;

  logic [1:0]          buffer_full;
  logic [1:0]          buffer_release;
  logic                late_abort;
  logic                frame_valid;
  logic [HEIGHT_W-1:0] frame_height;
  logic                frame_take;
  logic                cov_read_enable;
  logic                cov_read_buffer;
  logic [7:0]          cov_read_address;
  logic [127:0]        cov_read_data;
  logic [3:0]          cov_read_written;

  rrc_ref_in u_ref_in (
    .clk            (clk_px),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tlast    (s_ref_tlast),
    .ref_ready_next (ref_ready_next),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_lanes   (record_lanes),
    .record_last    (record_last),
    .record_ready   (record_ready),
    .cfg_bus        (cfg_bus)
  );

  rrc_render u_render (
    .clk              (clk_px),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_lanes     (record_lanes),
    .record_last      (record_last),
    .record_ready     (record_ready),
    .buffer_full      (buffer_full),
    .buffer_release   (buffer_release),
    .late_abort       (late_abort),
    .frame_valid      (frame_valid),
    .frame_height     (frame_height),
    .frame_take       (frame_take),
    .cov_read_enable  (cov_read_enable),
    .cov_read_buffer  (cov_read_buffer),
    .cov_read_address (cov_read_address),
    .cov_read_data    (cov_read_data),
    .cov_read_written (cov_read_written)
  );

  // --------------------------------------------------------------------------
  // Coverage reader, line buffers, window and gain table
  // --------------------------------------------------------------------------
  logic                    cover_request;
  logic                    cover_buffer;
  logic [7:0]              cover_address;
  logic [PIXELS*COV_W-1:0] cover_word;

  logic                    camera_accept;
  logic                    camera_start;
  logic                    camera_tuser_drop;
  logic                    camera_primed;
  logic [HEIGHT_W-1:0]     camera_height;
  logic                    camera_late;

  logic [REF_W-1:0]        ref_bus;
  logic [CAM_W-1:0]        cam_bus;

  rrc_cov_read u_cov_read (
    .clk              (clk_px),
    .rst_n            (reset_n),
    .request_enable   (cover_request),
    .request_buffer   (cover_buffer),
    .request_address  (cover_address),
    .cov_read_enable  (cov_read_enable),
    .cov_read_buffer  (cov_read_buffer),
    .cov_read_address (cov_read_address),
    .cov_read_data    (cov_read_data),
    .cov_read_written (cov_read_written),
    .coverage         (cover_word)
  );

  logic [UPD_W-1:0] update_west;

  rrc_window u_window (
    .clk               (clk_px),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .buffer_full       (buffer_full),
    .buffer_release    (buffer_release),
    .late_abort        (late_abort),
    .frame_valid       (frame_valid),
    .frame_height      (frame_height),
    .frame_take        (frame_take),
    .cover_request     (cover_request),
    .cover_buffer      (cover_buffer),
    .cover_address     (cover_address),
    .cover_word        (cover_word),
    .camera_accept     (camera_accept),
    .camera_start      (camera_start),
    .camera_tuser_drop (camera_tuser_drop),
    .camera_primed     (camera_primed),
    .camera_height     (camera_height),
    .camera_late       (camera_late),
    .cfg_bus           (cfg_bus),
    .update_bus        (update_west),
    .ref_bus           (ref_bus)
  );

  rrc_cam_in u_cam_in (
    .clk               (clk_px),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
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
  logic [REF_W-1:0]       ref_chain    [TILES+1];
  logic [CAM_W-1:0]       cam_chain    [TILES+1];
  logic [CFG_W-1:0]       cfg_chain    [TILES+1];
  logic [RES_W-1:0]       res_chain    [TILES+1];
  logic [FIT_W-1:0]       fit_chain    [TILES+1];
  logic [UPD_W-1:0]       upd_chain    [TILES+1];
  logic [SCAN_CHAINS-1:0] scan_chain   [TILES+1];

  assign ref_chain[0]  = ref_bus;
  assign cam_chain[0]  = cam_bus;
  assign cfg_chain[0]  = cfg_bus;
  assign res_chain[0]  = '0;
  assign fit_chain[0]  = '0;
  assign scan_chain[0] = scan_in;
  assign update_west   = upd_chain[0];

  rrc_tile u_tile0 (
    .clk_px   (clk_px),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[0]),
    .scan_out (scan_chain[1]),
    .w_ref_i  (ref_chain[0]),
    .e_ref_o  (ref_chain[1]),
    .w_cam_i  (cam_chain[0]),
    .e_cam_o  (cam_chain[1]),
    .w_cfg_i  (cfg_chain[0]),
    .e_cfg_o  (cfg_chain[1]),
    .w_res_i  (res_chain[0]),
    .e_res_o  (res_chain[1]),
    .w_fit_i  (fit_chain[0]),
    .e_fit_o  (fit_chain[1]),
    .e_upd_i  (upd_chain[1]),
    .w_upd_o  (upd_chain[0])
  );

  rrc_tile u_tile1 (
    .clk_px   (clk_px),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[1]),
    .scan_out (scan_chain[2]),
    .w_ref_i  (ref_chain[1]),
    .e_ref_o  (ref_chain[2]),
    .w_cam_i  (cam_chain[1]),
    .e_cam_o  (cam_chain[2]),
    .w_cfg_i  (cfg_chain[1]),
    .e_cfg_o  (cfg_chain[2]),
    .w_res_i  (res_chain[1]),
    .e_res_o  (res_chain[2]),
    .w_fit_i  (fit_chain[1]),
    .e_fit_o  (fit_chain[2]),
    .e_upd_i  (upd_chain[2]),
    .w_upd_o  (upd_chain[1])
  );

  rrc_tile u_tile2 (
    .clk_px   (clk_px),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[2]),
    .scan_out (scan_chain[3]),
    .w_ref_i  (ref_chain[2]),
    .e_ref_o  (ref_chain[3]),
    .w_cam_i  (cam_chain[2]),
    .e_cam_o  (cam_chain[3]),
    .w_cfg_i  (cfg_chain[2]),
    .e_cfg_o  (cfg_chain[3]),
    .w_res_i  (res_chain[2]),
    .e_res_o  (res_chain[3]),
    .w_fit_i  (fit_chain[2]),
    .e_fit_o  (fit_chain[3]),
    .e_upd_i  (upd_chain[3]),
    .w_upd_o  (upd_chain[2])
  );

  rrc_tile u_tile3 (
    .clk_px   (clk_px),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[3]),
    .scan_out (scan_chain[4]),
    .w_ref_i  (ref_chain[3]),
    .e_ref_o  (ref_chain[4]),
    .w_cam_i  (cam_chain[3]),
    .e_cam_o  (cam_chain[4]),
    .w_cfg_i  (cfg_chain[3]),
    .e_cfg_o  (cfg_chain[4]),
    .w_res_i  (res_chain[3]),
    .e_res_o  (res_chain[4]),
    .w_fit_i  (fit_chain[3]),
    .e_fit_o  (fit_chain[4]),
    .e_upd_i  (upd_chain[4]),
    .w_upd_o  (upd_chain[3])
  );

  assign scan_out = scan_chain[TILES];

  // --------------------------------------------------------------------------
  // Fit sums, solver and outputs
  // --------------------------------------------------------------------------
  logic             refresh_valid;
  logic [SX_W-1:0]  refresh_sx;
  logic [SY_W-1:0]  refresh_sy;
  logic [SXX_W-1:0] refresh_sxx;
  logic [SXY_W-1:0] refresh_sxy;
  logic [N_W-1:0]   refresh_n;
  logic [7:0]       refresh_region;
  logic             refresh_parity;

  rrc_fit_sums u_fit_sums (
    .clk            (clk_px),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fit_bus        (fit_chain[TILES]),
    .refresh_valid  (refresh_valid),
    .refresh_sx     (refresh_sx),
    .refresh_sy     (refresh_sy),
    .refresh_sxx    (refresh_sxx),
    .refresh_sxy    (refresh_sxy),
    .refresh_n      (refresh_n),
    .refresh_region (refresh_region),
    .refresh_parity (refresh_parity)
  );

  rrc_fit_solve u_fit_solve (
    .clk            (clk_px),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .refresh_valid  (refresh_valid),
    .refresh_sx     (refresh_sx),
    .refresh_sy     (refresh_sy),
    .refresh_sxx    (refresh_sxx),
    .refresh_sxy    (refresh_sxy),
    .refresh_n      (refresh_n),
    .refresh_region (refresh_region),
    .refresh_parity (refresh_parity),
    .update_bus     (upd_chain[TILES])
  );

  rrc_res_out u_res_out (
    .clk            (clk_px),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .result_bus     (res_chain[TILES]),
    .camera_late    (camera_late),
    .ref_ready_next (ref_ready_next),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .s_ref_tready   (s_ref_tready)
  );

endmodule

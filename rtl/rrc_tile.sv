// ============================================================================
// rrc_tile.sv : tile of LANES pixel lanes
// ============================================================================

module rrc_tile
  import rrc_pkg::*;
(
  input  logic                    clk_px,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic [REF_W-1:0]        w_ref_i,
  output logic [REF_W-1:0]        e_ref_o,
  input  logic [CAM_W-1:0]        w_cam_i,
  output logic [CAM_W-1:0]        e_cam_o,
  input  logic [CFG_W-1:0]        w_cfg_i,
  output logic [CFG_W-1:0]        e_cfg_o,
  input  logic [RES_W-1:0]        w_res_i,
  output logic [RES_W-1:0]        e_res_o,
  input  logic [FIT_W-1:0]        w_fit_i,
  output logic [FIT_W-1:0]        e_fit_o,
  input  logic [UPD_W-1:0]        e_upd_i,
  output logic [UPD_W-1:0]        w_upd_o
);

  localparam int LANE_ENTRY_W = GRAY_W + BLUR_W;
  localparam int ENTRY_W      = LANES * LANE_ENTRY_W + 1;

  // The scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Bus registers
  // --------------------------------------------------------------------------
  logic [WIN_ROWS*TILE_COLS*COV_W-1:0] window;
  logic [GAIN_W-1:0]                   window_gain;
  logic [OFFSET_W-1:0]                 window_offset;
  logic                                window_valid;
  logic                                window_first;
  logic                                window_late;
  logic [CAM_SLOT_W-1:0]               beat_gray;
  logic                                beat_valid;
  logic                                beat_first;
  logic                                config_valid;
  logic [CFG_ADDR_W-1:0]               config_address;
  logic [COEF_W-1:0]                   config_data;
  logic [ENTRY_W-1:0]                  head;
  logic [RES_SLOT_W-1:0]               results;
  logic                                diff_valid;
  logic                                diff_first;
  logic                                diff_last;

  rrc_tile_ports u_ports (
    .clk            (clk_px),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .w_ref_i        (w_ref_i),
    .e_ref_o        (e_ref_o),
    .w_cam_i        (w_cam_i),
    .e_cam_o        (e_cam_o),
    .w_cfg_i        (w_cfg_i),
    .e_cfg_o        (e_cfg_o),
    .w_res_i        (w_res_i),
    .e_res_o        (e_res_o),
    .e_upd_i        (e_upd_i),
    .w_upd_o        (w_upd_o),
    .window         (window),
    .window_gain    (window_gain),
    .window_offset  (window_offset),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_late    (window_late),
    .beat_gray      (beat_gray),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .head_late      (head[ENTRY_W-1]),
    .results        (results),
    .diff_valid     (diff_valid),
    .diff_first     (diff_first),
    .diff_last      (diff_last)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [KERNEL_TAPS*COEF_W-1:0] kernel;
  logic [THRESH_W-1:0]           bright_threshold;
  logic [THRESH_W-1:0]           dark_threshold;

  rrc_tile_config u_config (
    .clk              (clk_px),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .config_valid     (config_valid),
    .config_address   (config_address),
    .config_data      (config_data),
    .kernel_load      (window_valid && window_first),
    .threshold_load   (beat_valid && beat_first),
    .kernel           (kernel),
    .bright_threshold (bright_threshold),
    .dark_threshold   (dark_threshold)
  );

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------
  // The own columns are registered once more, so the blur reads a stable
  // active kernel and needs no bypass from the shadow copy. The tag of the
  // window keeps the stage's clock gate.
  logic                                stage_clk;
  logic [WIN_ROWS*TILE_COLS*COV_W-1:0] stage_window;

  rrc_clock_gate u_stage_gate (
    .clk       (clk_px),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // A column of the own window is clocked only when its value changes. The
  // comparison starts at the bus register, early in the cycle. The gates
  // stay open until the first edge after reset, as the bus register's do.
  logic stage_primed;

  always_ff @(posedge clk_px or negedge rst_n) begin
    if (!rst_n) begin
      stage_primed <= 1'b0;
    end else begin
      stage_primed <= 1'b1;
    end
  end

  for (genvar column = 0; column < TILE_COLS; column++) begin : g_stage_gate
    logic [WIN_ROWS*COV_W-1:0] column_next;
    logic [WIN_ROWS*COV_W-1:0] column_held;
    logic                      column_enable;
    logic                      column_clk;

    for (genvar row = 0; row < WIN_ROWS; row++) begin : g_row
      localparam int LSB = (row*TILE_COLS + column)*COV_W;
      assign column_next[row*COV_W +: COV_W] = window[LSB +: COV_W];
      assign stage_window[LSB +: COV_W]      = column_held[row*COV_W +: COV_W];
    end

    assign column_enable = window_valid & |(column_next ^ column_held) | ~stage_primed;

    rrc_clock_gate u_gate (
      .clk       (clk_px),
      .enable    (column_enable),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_held <= column_next;
    end

    always_ff @(posedge clk_px) begin
      stage_column_gate : assert (!window_valid || column_next === column_held || column_enable !== 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Window tag alongside blur and prediction
  // --------------------------------------------------------------------------
  logic                stage_valid;
  logic                rows_valid;
  logic                blur_valid;
  logic                pred_valid;
  logic                rows_tag_clk;
  logic                blur_tag_clk;
  logic                pred_tag_clk;
  logic [GAIN_W-1:0]   stage_gain;
  logic [GAIN_W-1:0]   rows_gain;
  logic [GAIN_W-1:0]   blur_gain;
  logic [OFFSET_W-1:0] stage_offset;
  logic [OFFSET_W-1:0] rows_offset;
  logic [OFFSET_W-1:0] blur_offset;
  logic [OFFSET_W-1:0] pred_offset;
  logic                stage_late;
  logic                rows_late;
  logic                blur_late;
  logic                pred_late;

  always_ff @(posedge clk_px or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      rows_valid  <= 1'b0;
      blur_valid  <= 1'b0;
      pred_valid  <= 1'b0;
    end else begin
      stage_valid <= window_valid;
      rows_valid  <= stage_valid;
      blur_valid  <= rows_valid;
      pred_valid  <= blur_valid;
    end
  end

  rrc_clock_gate u_rows_tag_gate (
    .clk       (clk_px),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (rows_tag_clk)
  );

  rrc_clock_gate u_blur_tag_gate (
    .clk       (clk_px),
    .enable    (rows_valid),
    .scan_en   (scan_en),
    .gated_clk (blur_tag_clk)
  );

  rrc_clock_gate u_pred_tag_gate (
    .clk       (clk_px),
    .enable    (blur_valid),
    .scan_en   (scan_en),
    .gated_clk (pred_tag_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_gain   <= window_gain;
    stage_offset <= window_offset;
    stage_late   <= window_late;
  end

  always_ff @(posedge rows_tag_clk) begin
    rows_gain   <= stage_gain;
    rows_offset <= stage_offset;
    rows_late   <= stage_late;
  end

  always_ff @(posedge blur_tag_clk) begin
    blur_gain   <= rows_gain;
    blur_offset <= rows_offset;
    blur_late   <= rows_late;
  end

  always_ff @(posedge pred_tag_clk) begin
    pred_offset <= blur_offset;
    pred_late   <= blur_late;
  end

  // --------------------------------------------------------------------------
  // Lanes: blur, prediction, compare
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0]         entry;
  logic [LANES*BLUR_W-1:0]    head_blur;
  logic [LANES*GRAY_W-1:0]    head_pred;

  assign entry[ENTRY_W-1] = pred_late;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] lane_window;
    logic [BLUR_W-1:0]                  blur;
    logic [GRAY_W-1:0]                  pred;
    logic [BLUR_W-1:0]                  pred_blur;

    // Lane l takes columns l to l+4 of every row
    for (genvar row = 0; row < WIN_ROWS; row++) begin : g_row
      assign lane_window[row*WIN_ROWS*COV_W +: WIN_ROWS*COV_W] =
        stage_window[(row*TILE_COLS + lane)*COV_W +: WIN_ROWS*COV_W];
    end

    rrc_blur u_blur (
      .clk          (clk_px),
      .scan_en      (scan_en),
      .window       (lane_window),
      .kernel       (kernel),
      .window_valid (stage_valid),
      .rows_valid   (rows_valid),
      .blur         (blur)
    );

    // Coverage never exceeds 16, which sizes the row sums
    for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_coverage_check
      coverage_range : assert property (
        @(posedge clk_px) disable iff (!rst_n)
        stage_valid |-> lane_window[tap*COV_W +: COV_W] <= COV_W'(16)
      );
    end

    rrc_predict u_predict (
      .clk        (clk_px),
      .scan_en    (scan_en),
      .blur_valid (blur_valid),
      .blur       (blur),
      .gain       (blur_gain),
      .offset     (pred_offset),
      .pred       (pred),
      .pred_blur  (pred_blur)
    );

    assign entry[lane*LANE_ENTRY_W +: LANE_ENTRY_W] = {pred, pred_blur};
    assign head_blur[lane*BLUR_W +: BLUR_W]         = head[lane*LANE_ENTRY_W +: BLUR_W];
    assign head_pred[lane*GRAY_W +: GRAY_W]         = head[lane*LANE_ENTRY_W + BLUR_W +: GRAY_W];

    rrc_compare u_compare (
      .clk              (clk_px),
      .scan_en          (scan_en),
      .beat_valid       (beat_valid),
      .gray             (beat_gray[lane*GRAY_W +: GRAY_W]),
      .pred             (head_pred[lane*GRAY_W +: GRAY_W]),
      .bright_threshold (bright_threshold),
      .dark_threshold   (dark_threshold),
      .result           (results[lane*RESULT_W +: RESULT_W])
    );
  end

  // --------------------------------------------------------------------------
  // Prediction FIFO
  // --------------------------------------------------------------------------
  rrc_ref_fifo #(
    .WIDTH (ENTRY_W)
  ) u_fifo (
    .clk       (clk_px),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pred_valid),
    .push_data (entry),
    .pop       (beat_valid),
    .head      (head)
  );

  // --------------------------------------------------------------------------
  // Fit bus
  // --------------------------------------------------------------------------
  rrc_fit_products u_fit (
    .clk        (clk_px),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .blur       (head_blur),
    .gray       (beat_gray),
    .diff_valid (diff_valid),
    .diff_first (diff_first),
    .diff_last  (diff_last),
    .w_fit_i    (w_fit_i),
    .e_fit_o    (e_fit_o)
  );

endmodule

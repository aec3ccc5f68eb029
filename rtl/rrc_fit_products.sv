// ============================================================================
// rrc_fit_products.sv : least-squares products added onto the fit bus
// ============================================================================

module rrc_fit_products
  import rrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Camera beat and popped blur
  input  logic                       beat_valid,
  input  logic [LANES*BLUR_W-1:0]    blur,
  input  logic [LANES*GRAY_W-1:0]    gray,

  // Difference stage of the same beat
  input  logic                       diff_valid,
  input  logic                       diff_first,
  input  logic                       diff_last,

  // The control bits come from the own beat, not from the west bus
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FIT_W-1:0]           w_fit_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [FIT_W-1:0]           e_fit_o
);

  localparam int XX_W = 2 * BLUR_W;
  localparam int XY_W = BLUR_W + GRAY_W;

  // --------------------------------------------------------------------------
  // Products per lane
  // --------------------------------------------------------------------------
  logic              products_clk;
  logic [BLUR_W-1:0] lane_x  [LANES];
  logic [GRAY_W-1:0] lane_y  [LANES];
  logic [XX_W-1:0]   lane_xx [LANES];
  logic [XY_W-1:0]   lane_xy [LANES];

  rrc_clock_gate u_products_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (products_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BLUR_W-1:0] x;
    logic [GRAY_W-1:0] y;

    assign x = blur[lane*BLUR_W +: BLUR_W];
    assign y = gray[lane*GRAY_W +: GRAY_W];

    always_ff @(posedge products_clk) begin
      lane_x[lane]  <= x;
      lane_y[lane]  <= y;
      lane_xx[lane] <= x * x;
      lane_xy[lane] <= x * y;
    end
  end

  // --------------------------------------------------------------------------
  // Sums onto the bus
  // --------------------------------------------------------------------------
  logic [FIT_X_W-1:0]  sum_x;
  logic [FIT_Y_W-1:0]  sum_y;
  logic [FIT_XX_W-1:0] sum_xx;
  logic [FIT_XY_W-1:0] sum_xy;

  always_comb begin
    sum_x  = w_fit_i[FIT_X_LSB  +: FIT_X_W];
    sum_y  = w_fit_i[FIT_Y_LSB  +: FIT_Y_W];
    sum_xx = w_fit_i[FIT_XX_LSB +: FIT_XX_W];
    sum_xy = w_fit_i[FIT_XY_LSB +: FIT_XY_W];
    for (int lane = 0; lane < LANES; lane++) begin
      sum_x  += FIT_X_W'(lane_x[lane]);
      sum_y  += FIT_Y_W'(lane_y[lane]);
      sum_xx += FIT_XX_W'(lane_xx[lane]);
      sum_xy += FIT_XY_W'(lane_xy[lane]);
    end
  end

  logic                  fit_clk;
  logic [FIT_VALID-1:0]  fit_sums;
  logic                  fit_valid;
  logic                  fit_first;
  logic                  fit_last;

  rrc_clock_gate u_fit_gate (
    .clk       (clk),
    .enable    (diff_valid),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_sums <= {sum_xy, sum_xx, sum_y, sum_x};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_first <= 1'b0;
      fit_last  <= 1'b0;
    end else begin
      fit_valid <= diff_valid;
      fit_first <= diff_first;
      fit_last  <= diff_last;
    end
  end

  assign e_fit_o = {fit_last, fit_first, fit_valid, fit_sums};

endmodule

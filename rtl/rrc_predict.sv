// ============================================================================
// rrc_predict.sv : gray prediction from gain, offset and blur
// ============================================================================

module rrc_predict
  import rrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 blur_valid,
  input  logic [BLUR_W-1:0]    blur,
  input  logic [GAIN_W-1:0]    gain,

  // Offset of the window one stage behind the blur
  input  logic [OFFSET_W-1:0]  offset,

  output logic [GRAY_W-1:0]    pred,
  output logic [BLUR_W-1:0]    pred_blur
);

  // The offset enters at 2^11, so the low bits of the product never carry
  // into the prediction and are not kept
  localparam int PRODUCT_W = GAIN_W + BLUR_W;
  localparam int DROP      = 11;
  localparam int HIGH_W    = PRODUCT_W - DROP;
  localparam int SUM_W     = HIGH_W + 2;
  localparam int SHIFT     = 15 - DROP;
  localparam int LEVEL_W   = SUM_W - SHIFT;
  localparam int PRED_MAX  = 2**GRAY_W - 1;

  // --------------------------------------------------------------------------
  // Gain times blur
  // --------------------------------------------------------------------------
  logic              product_clk;
  logic [HIGH_W-1:0] product_high;

  rrc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (blur_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high <= HIGH_W'((PRODUCT_W'(gain) * PRODUCT_W'(blur)) >> DROP);
    pred_blur    <= blur;
  end

  // --------------------------------------------------------------------------
  // Offset, round half up, clamp
  // --------------------------------------------------------------------------
  logic signed [SUM_W-1:0]   sum;
  logic signed [LEVEL_W-1:0] level;

  assign sum   = $signed({2'b00, product_high})
               + SUM_W'($signed(offset))
               + SUM_W'(2**(SHIFT-1));
  assign level = LEVEL_W'(sum >>> SHIFT);

  always_comb begin
    if (level < 0) begin
      pred = '0;
    end else if (level > LEVEL_W'(PRED_MAX)) begin
      pred = GRAY_W'(PRED_MAX);
    end else begin
      pred = level[GRAY_W-1:0];
    end
  end

endmodule

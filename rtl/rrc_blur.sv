// ============================================================================
// rrc_blur.sv : 5x5 kernel blur of one lane
// ============================================================================

module rrc_blur
  import rrc_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0]  window,
  input  logic [KERNEL_TAPS*COEF_W-1:0]       kernel,
  input  logic                                window_valid,
  input  logic                                rows_valid,

  output logic [BLUR_W-1:0]                   blur
);

  // Coverage never exceeds 16, so a product fits in 16 bits
  localparam int TAPS       = WIN_ROWS;
  localparam int PRODUCT_W  = COEF_W + COV_W - 1;
  localparam int ROW_SUM_W  = PRODUCT_W + 3;
  localparam int ACC_W      = PRODUCT_W + 5;
  localparam int ROUND_BITS = 6;
  localparam int BLUR_MAX   = 2**BLUR_W - 1;
  localparam int MULTIPLE_W = COEF_W + 2;

  // --------------------------------------------------------------------------
  // Row sums
  // --------------------------------------------------------------------------
  // Each product is the sum of two radix-4 digit multiples of the
  // coefficient. Coverage 16 is the only legal value with bit 4 set, so it
  // takes the high digit 4 and leaves the low digit 0. Values 17 to 31 give
  // other products than a full multiplier. The triple depends on the kernel
  // alone, so synthesis shares it between the lanes of a tile.
  function automatic logic [MULTIPLE_W-1:0] multiple(input logic [COEF_W-1:0] coefficient,
                                                     input logic [MULTIPLE_W-1:0] triple,
                                                     input logic [1:0] digit);
    case (digit)
      2'd0:    return '0;
      2'd1:    return MULTIPLE_W'(coefficient);
      2'd2:    return MULTIPLE_W'({coefficient, 1'b0});
      default: return triple;
    endcase
  endfunction

  logic                 rows_clk;
  logic [ROW_SUM_W-1:0] row_sum_next [TAPS];
  logic [ROW_SUM_W-1:0] row_sum      [TAPS];

  always_comb begin
    for (int row = 0; row < TAPS; row++) begin
      row_sum_next[row] = '0;
      for (int column = 0; column < TAPS; column++) begin
        logic [COEF_W-1:0]     coefficient;
        logic [COV_W-1:0]      coverage;
        logic [MULTIPLE_W-1:0] triple;
        logic [MULTIPLE_W-1:0] low_part;
        logic [MULTIPLE_W-1:0] high_part;

        coefficient = kernel[(row*TAPS + column)*COEF_W +: COEF_W];
        coverage    = window[(row*TAPS + column)*COV_W +: COV_W];
        triple      = MULTIPLE_W'(coefficient) + MULTIPLE_W'({coefficient, 1'b0});

        low_part  = multiple(coefficient, triple, coverage[1:0]);
        high_part = coverage[4] ? {coefficient, 2'b00} : multiple(coefficient, triple, coverage[3:2]);

        row_sum_next[row] += ROW_SUM_W'(low_part) + ROW_SUM_W'({high_part, 2'b00});
      end
    end
  end

  rrc_clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    row_sum <= row_sum_next;
  end

  // --------------------------------------------------------------------------
  // Total, round half up, saturate
  // --------------------------------------------------------------------------
  logic                         blur_clk;
  logic [ACC_W-1:0]             total;
  logic [ACC_W-ROUND_BITS-1:0]  rounded;

  always_comb begin
    total = ACC_W'(2**(ROUND_BITS-1));
    for (int row = 0; row < TAPS; row++) begin
      total += ACC_W'(row_sum[row]);
    end
  end

  assign rounded = total[ACC_W-1:ROUND_BITS];

  rrc_clock_gate u_blur_gate (
    .clk       (clk),
    .enable    (rows_valid),
    .scan_en   (scan_en),
    .gated_clk (blur_clk)
  );

  always_ff @(posedge blur_clk) begin
    if (rounded > (ACC_W-ROUND_BITS)'(BLUR_MAX)) begin
      blur <= BLUR_W'(BLUR_MAX);
    end else begin
      blur <= rounded[BLUR_W-1:0];
    end
  end

endmodule

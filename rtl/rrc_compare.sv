// ============================================================================
// rrc_compare.sv : difference and defect flags of one lane
// ============================================================================

module rrc_compare
  import rrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [GRAY_W-1:0]    gray,
  input  logic [GRAY_W-1:0]    pred,

  input  logic [THRESH_W-1:0]  bright_threshold,
  input  logic [THRESH_W-1:0]  dark_threshold,

  output logic [RESULT_W-1:0]  result
);

  localparam int COMPARE_W = DIFF_W + 1;

  // --------------------------------------------------------------------------
  // Difference
  // --------------------------------------------------------------------------
  logic                     diff_clk;
  logic signed [DIFF_W-1:0] diff;

  rrc_clock_gate u_diff_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff <= $signed({1'b0, gray}) - $signed({1'b0, pred});
  end

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------
  logic signed [COMPARE_W-1:0] diff_wide;
  logic signed [COMPARE_W-1:0] bright_limit;
  logic signed [COMPARE_W-1:0] dark_limit;
  logic                        bright;
  logic                        dark;

  assign diff_wide    = COMPARE_W'(diff);
  assign bright_limit = $signed({2'b00, bright_threshold});
  assign dark_limit   = $signed({2'b00, dark_threshold});

  // A difference at its threshold is a defect. Release 1.0 flagged only
  // differences strictly above it.
  assign bright = diff_wide >= bright_limit;
  assign dark   = -diff_wide >= dark_limit;

  assign result = {dark, bright, diff};

endmodule

// ============================================================================
// blur_legal.sv : blur pair driven with legal coverage only
// ============================================================================

// Maps every 5-bit input onto 0 to 16, so that an unconstrained equivalence
// check covers exactly the coverage values of the specification
module coverage_legal
  import rrc_pkg::*;
(
  input  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] raw,
  output logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] window
);

  for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
    assign window[tap*COV_W +: COV_W] = raw[tap*COV_W + COV_W-1]
                                      ? COV_W'(16)
                                      : {1'b0, raw[tap*COV_W +: COV_W-1]};
  end

endmodule

module blur_legal_reference
  import rrc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] raw,
  input  logic [KERNEL_TAPS*COEF_W-1:0]      kernel,
  input  logic                               window_valid,
  input  logic                               rows_valid,
  output logic [BLUR_W-1:0]                  blur
);

  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] window;

  coverage_legal u_legal (
    .raw    (raw),
    .window (window)
  );

  rrc_blur_reference u_blur (
    .clk          (clk),
    .scan_en      (scan_en),
    .window       (window),
    .kernel       (kernel),
    .window_valid (window_valid),
    .rows_valid   (rows_valid),
    .blur         (blur)
  );

endmodule

module blur_legal_candidate
  import rrc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] raw,
  input  logic [KERNEL_TAPS*COEF_W-1:0]      kernel,
  input  logic                               window_valid,
  input  logic                               rows_valid,
  output logic [BLUR_W-1:0]                  blur
);

  logic [WIN_ROWS*WIN_ROWS*COV_W-1:0] window;

  coverage_legal u_legal (
    .raw    (raw),
    .window (window)
  );

  rrc_blur u_blur (
    .clk          (clk),
    .scan_en      (scan_en),
    .window       (window),
    .kernel       (kernel),
    .window_valid (window_valid),
    .rows_valid   (rows_valid),
    .blur         (blur)
  );

endmodule

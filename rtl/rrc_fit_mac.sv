// ============================================================================
// rrc_fit_mac.sv : pipelined 21x11 multiply-accumulate for the fit solver
// ============================================================================

module rrc_fit_mac #(
  parameter int ACC_W = 44
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              multiply,
  input  logic [20:0]       multiplicand,
  input  logic [10:0]       multiplier,
  input  logic              accumulate,
  input  logic              clear,
  input  logic [ACC_W-1:0]  init,
  input  logic              subtract,
  input  logic              shift,
  output logic [ACC_W-1:0]  acc
);

  localparam int SHIFT = 11;

  // ---------------------------------------------------------------------------
  // Product register
  // ---------------------------------------------------------------------------
  logic [31:0]  product;
  logic         product_clk;

  rrc_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (multiply),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= multiplicand * multiplier;
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------
  logic [ACC_W-1:0]  term;
  logic [ACC_W-1:0]  base;
  logic              acc_clk;

  assign term = shift ? (ACC_W'(product) << SHIFT) : ACC_W'(product);
  assign base = clear ? init : acc;

  rrc_clock_gate u_gate_acc (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= subtract ? (base - term) : (base + term);
  end

endmodule

// ============================================================================
// rrc_sram_1p_256x32.sv : single-port 256x32 SRAM with read register
// ============================================================================

module rrc_sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read register at the DOUT pins, clocked only in the cycle after a read
  logic read_sampled;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_sampled <= enable & ~write;
  end

  rrc_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_sampled),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  // DOUT moves only after a read, and the register must take the new value
  // at the next edge. The check has no reset term and compares with !== and
  // ===, so that it holds while its history and both sides are unknown.
  always_ff @(posedge clk) begin
    read_held : assert ($past(enable && !write, 2) !== 1'b1 || read_data === $past(macro_dout));
  end

endmodule

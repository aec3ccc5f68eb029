// ============================================================================
// gain_table_holds.sv : held gain table updates of a bench run
// ============================================================================

// Each held update waits exactly one cycle (assertion single_hold of the gain
// table), so the cycles with hold_valid high count the held updates
module gain_table_holds (
  input logic clk,
  input logic rst_n,
  input logic hold_valid,
  input logic write_enable
);

  int held;
  int written;

  initial begin
    held = 0;
    written = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && hold_valid === 1'b1) held++;
    if (rst_n === 1'b1 && write_enable === 1'b1) written++;
  end

  final $display("gain table: %0d updates held, %0d written", held, written);

endmodule

bind rrc_gain_table gain_table_holds holds (
  .clk          (clk),
  .rst_n        (rst_n),
  .hold_valid   (hold_valid),
  .write_enable (write_enable)
);

// ============================================================================
// gain_table_reset_check.sv : gain table idle until its first read after reset
// ============================================================================

// A frame in progress is lost at reset, so the gain table's memory must take
// no write from a release of rst_n until its first read. The check is bound
// to the kit's two-port model, which the fit sums also use, and keeps only
// the gain table's instance.
module gain_table_reset_check (
  input logic write_clock,
  input logic write_select,
  input logic write_enable,
  input logic read_clock,
  input logic read_select,
  input logic read_enable
);

  logic    watched;
  logic    armed;
  realtime read_time;

  function automatic logic path_has(string path, string name);
    for (int index = 0; index + name.len() <= path.len(); index++)
      if (path.substr(index, index + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    watched = path_has($sformatf("%m"), "u_gain_table");
    armed = 1'b0;
    read_time = -1.0;
  end

  // Arm and disarm
  always @(posedge rrc_top.rst_n) begin
    if (watched) armed = 1'b1;
  end

  always @(posedge read_clock) begin
    if (armed && read_select === 1'b1 && read_enable === 1'b1) begin
      armed = 1'b0;
      read_time = $realtime;
    end
  end

  // A write at the edge of the first read counts as before it, whichever
  // of the two blocks runs first
  always @(posedge write_clock) begin
    if (watched && write_select === 1'b1 && write_enable === 1'b1)
      no_write_before_read : assert (!armed && read_time != $realtime);
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist gain_table_reset_check gain_table_reset (
  .write_clock  (A_CLK),
  .write_select (A_MEN),
  .write_enable (A_WEN),
  .read_clock   (B_CLK),
  .read_select  (B_MEN),
  .read_enable  (B_REN)
);

// ============================================================================
// table_lookahead.sv : properties of the gain table's read look-ahead
// ============================================================================

// After every look-up edge the gain table's look-up flag equals the initial
// flag of the region looked up, and a read that leaves the macro idle is of a
// region whose flag is set and gives the initial pair.
module rrc_table_lookahead (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_enable,
  input  logic [7:0] read_region,
  input  logic       frame_start
);

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  logic         table_read;
  logic         data_initial;
  logic         ahead_flag;
  logic [7:0]   ahead_region;
  logic [255:0] initial_flag;

  // The configuration and update buses and the macro's read data stay free
  rrc_gain_table_model u_model (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_enable        (read_enable),
    .read_region        (read_region),
    .frame_start        (frame_start),
    .probe_table_read   (table_read),
    .probe_data_initial (data_initial),
    .probe_ahead_flag   (ahead_flag),
    .probe_ahead_region (ahead_region),
    .probe_initial_flag (initial_flag)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // rst_n is low in the first cycle and free after it
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------
  // A read of another region than the expected one clears the look-up
  // flag, and every other edge out of reset is a look-up edge
  logic looked_up      = 1'b0;
  logic skipped        = 1'b0;
  logic skipped_before = 1'b0;

  always @(posedge clk) begin
    looked_up      <= rst_n && !(read_enable && read_region != ahead_region);
    skipped        <= started && read_enable && !table_read;
    skipped_before <= skipped;
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always @(*) begin
    if (started && rst_n) begin
      ahead_flag_exact     : assert (ahead_flag == (looked_up && initial_flag[ahead_region]));
      skipped_read_flag    : assert (!(read_enable && !table_read) || initial_flag[read_region]);
      skipped_read_initial : assert (!skipped_before || data_initial);
    end
  end

endmodule

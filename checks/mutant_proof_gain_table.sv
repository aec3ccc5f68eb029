// ============================================================================
// mutant_proof_gain_table.sv : gain table with free frame_start between reads
// ============================================================================

module rrc_gain_table_sampled
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [CFG_W-1:0]    cfg_bus,
  input  logic [UPD_W-1:0]    update_bus,
  input  logic                read_enable,
  input  logic [7:0]          read_region,
  input  logic                frame_start,
  input  logic                frame_noise,
  output logic [GAIN_W-1:0]   gain,
  output logic [OFFSET_W-1:0] offset
);

  logic                frame_start_used;
  logic [1:0]          read_delay;
  logic [GAIN_W-1:0]   table_gain;
  logic [OFFSET_W-1:0] table_offset;

  // The proof adds frame_noise here while read_enable is low
  assign frame_start_used = frame_start;

  rrc_gain_table u_gain_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_bus     (cfg_bus),
    .update_bus  (update_bus),
    .read_enable (read_enable),
    .read_region (read_region),
    .frame_start (frame_start_used),
    .gain        (table_gain),
    .offset      (table_offset)
  );

  // The window loads gain and offset only with an issue, two cycles after
  // the read
  always_ff @(posedge clk) begin
    read_delay <= {read_delay[0], read_enable};
  end

  assign gain   = read_delay[1] ? table_gain   : '0;
  assign offset = read_delay[1] ? table_offset : '0;

endmodule

// ============================================================================
// rrc_render_flags.sv : written-word flags of both coverage buffers
// ============================================================================

module rrc_render_flags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0]      clear,
  input  logic [3:0]      set_valid,
  input  logic [3:0]      set_buffer,
  input  logic [3:0][7:0] set_address,

  input  logic            ahead_buffer,
  input  logic [7:0]      ahead_address,
  output logic [3:0]      ahead_written,

  input  logic            read_buffer,
  input  logic [7:0]      read_address,
  output logic [3:0]      read_written
);

  localparam int GROUP_WORDS = 32;
  localparam int GROUPS      = 256 / GROUP_WORDS;

  // Flags are held inverted (set means not yet written), which lets one gate
  // per flag merge the buffer clear and the write.
  logic [255:0] unwritten [2][4];

  // ---------------------------------------------------------------------------
  // Flag groups
  // ---------------------------------------------------------------------------
  // Each group of 32 flags has its own clock gate. A clear opens all groups
  // of its buffer at once, and a write opens one group of one subrow.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_subrow
      logic hit;
      logic [GROUP_WORDS-1:0] keep;

      // The keep lines repeat the hit, which the group clocks already hold.
      // Formed per buffer they take one gate per flag in synthesis.
      assign hit  = set_valid[s] && set_buffer[s] == 1'(b);
      assign keep = hit ? ~(GROUP_WORDS'(1) << set_address[s][4:0]) : '1;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic                   group_clk;
        logic [GROUP_WORDS-1:0] group;

        rrc_clock_gate u_gate (
          .clk       (clk),
          .enable    (clear[b] || (hit && set_address[s][7:5] == 3'(g))),
          .scan_en   (scan_en),
          .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
          group <= {GROUP_WORDS{clear[b]}} | (group & keep);
        end

        assign unwritten[b][s][g*GROUP_WORDS +: GROUP_WORDS] = group;
      end

      // Each word is written at most once a row
      always_ff @(posedge clk) begin
        if (rst_n) begin
          single_write : assert (!hit || clear[b] || unwritten[b][s][set_address[s]]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  // The ahead port looks up the word that the coverage reads are expected to
  // fetch after the next one, from the renderer's registers. The read port
  // gives the flags of the word that the macros sampled, with its data.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      ahead_written[s] <= !unwritten[ahead_buffer][s][ahead_address];
      read_written[s]  <= !unwritten[read_buffer][s][read_address];
    end
  end

endmodule

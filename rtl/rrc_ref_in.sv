// ============================================================================
// rrc_ref_in.sv : reference input register, skid buffer and record issue
// ============================================================================

module rrc_ref_in
  import rrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      s_ref_tdata,
  input  logic             s_ref_tvalid,
  input  logic             s_ref_tlast,
  output logic             ref_ready_next,

  output logic             record_valid,
  output logic [63:0]      record_data,
  output logic [1:0]       record_lanes,
  output logic             record_last,
  input  logic             record_ready,

  output logic [CFG_W-1:0] cfg_bus
);

  // A ready decision taken at edge e drives the port tready after edge e+1,
  // so a beat transferred at edge e+2 is pushed into the skid buffer at edge
  // e+3. The decision counts the beats that the three earlier decisions can
  // still deliver and keeps room for one more. At one pop a cycle the buffer
  // holds one beat, so 1 + 3 + 1 = 5 entries sustain one beat a cycle.
  localparam int SKID_DEPTH = 5;

  // ---------------------------------------------------------------------------
  // Port input
  // ---------------------------------------------------------------------------
  // A transferred beat is written straight into its skid entry, one edge
  // ahead of its count, so the entry stands in for the port input register.
  // The entry is free by then, because the ready decision keeps room for
  // every beat that the port may still deliver.
  logic port_ready;
  logic input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready  <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      port_ready  <= ref_ready_next;
      input_valid <= s_ref_tvalid & port_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [64:0] skid_entry [SKID_DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  port_index;
  logic [2:0]  read_index;
  logic [2:0]  skid_count;
  logic        skid_pop;
  logic [3:0]  committed;

  // Entry of a beat on the port
  always_comb begin
    port_index = write_index;
    if (input_valid) begin
      port_index = (write_index == 3'(SKID_DEPTH - 1)) ? '0 : write_index + 3'd1;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (s_ref_tvalid && port_ready && port_index == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {s_ref_tlast, s_ref_tdata};
    end

    assign skid_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      skid_count  <= '0;
    end else begin
      if (input_valid) begin
        write_index <= (write_index == 3'(SKID_DEPTH - 1)) ? '0 : write_index + 3'd1;
      end
      if (skid_pop) begin
        read_index <= (read_index == 3'(SKID_DEPTH - 1)) ? '0 : read_index + 3'd1;
      end
      skid_count <= skid_count + 3'(input_valid) - 3'(skid_pop);
    end
  end

  // Ready decision
  assign committed = 4'(skid_count) + 4'(input_valid) + 4'(port_ready) + 4'(ref_ready_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready_next <= 1'b0;
    end else begin
      ref_ready_next <= committed < 4'(SKID_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      skid_not_full : assert (!input_valid || skid_count < 3'(SKID_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Record issue
  // ---------------------------------------------------------------------------
  // Idle records and empty spans are masked here. Two configuration records
  // leave as two issues so that the configuration bus takes one a cycle.
  logic [64:0] head;
  logic [1:0]  head_type   [2];
  logic [1:0]  head_live;
  logic [1:0]  head_span;
  logic        split_beat;
  logic        second_half;
  logic        issue_load;
  logic        issue_clk;
  logic        accept;

  always_comb begin
    head = skid_entry[0];
    for (int i = 1; i < SKID_DEPTH; i++) begin
      if (read_index == 3'(i)) begin
        head = skid_entry[i];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [QX_W-1:0] start;
    logic [QX_W-1:0] last;

    assign head_type[l] = head[32*l+30 +: 2];
    assign start        = head[32*l+13 +: QX_W];
    assign last         = head[32*l +: QX_W];
    assign head_span[l] = head_type[l] == REC_SPAN;
    assign head_live[l] = head_type[l] != REC_IDLE && !(head_span[l] && start > last);
  end

  assign split_beat = head_live == 2'b11 && head_type[0] == REC_CONFIG && head_type[1] == REC_CONFIG;

  assign accept     = record_valid && record_ready;
  assign issue_load = skid_count != '0 && (!record_valid || accept);
  assign skid_pop   = issue_load && (!split_beat || second_half);

  rrc_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_load),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    record_data  <= head[63:0];
    record_lanes <= !split_beat ? head_live : (second_half ? 2'b10 : 2'b01);
    record_last  <= head[64] && !(split_beat && !second_half);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      second_half  <= 1'b0;
    end else begin
      if (issue_load) begin
        record_valid <= 1'b1;
        second_half  <= split_beat && !second_half;
      end else if (accept) begin
        record_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration writes
  // ---------------------------------------------------------------------------
  logic [1:0]            record_type [2];
  logic                  config0;
  logic                  config1;
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_address;
  logic [CFG_DATA_W-1:0] cfg_data;

  assign record_type[0] = record_data[31:30];
  assign record_type[1] = record_data[63:62];
  assign config0        = record_lanes[0] && record_type[0] == REC_CONFIG;
  assign config1        = record_lanes[1] && record_type[1] == REC_CONFIG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= accept && (config0 || config1);
    end
  end

  logic cfg_clk;

  rrc_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (accept && (config0 || config1)),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_address <= config0 ? record_data[29:24] : record_data[61:56];
    cfg_data    <= config0 ? record_data[15:0] : record_data[47:32];
  end

  assign cfg_bus = {cfg_valid, cfg_address, cfg_data};

endmodule

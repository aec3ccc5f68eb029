// ============================================================================
// rrc_render.sv : row slots, subrow engines and coverage buffers
// ============================================================================

module rrc_render
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                record_valid,
  input  logic [63:0]         record_data,
  input  logic [1:0]          record_lanes,
  input  logic                record_last,
  output logic                record_ready,

  output logic [1:0]          buffer_full,
  input  logic [1:0]          buffer_release,
  input  logic                late_abort,
  output logic                frame_valid,
  output logic [HEIGHT_W-1:0] frame_height,
  input  logic                frame_take,

  input  logic                cov_read_enable,
  input  logic                cov_read_buffer,
  input  logic [7:0]          cov_read_address,
  output logic [127:0]        cov_read_data,
  output logic [3:0]          cov_read_written
);

  // ---------------------------------------------------------------------------
  // Record lanes
  // ---------------------------------------------------------------------------
  logic [1:0][31:0]       lane_record;
  logic [1:0][1:0]        lane_type;
  logic [1:0][1:0]        lane_subrow;
  logic [1:0][QX_W-1:0]   lane_start;
  logic [1:0][QX_W-1:0]   lane_end;
  logic [1:0]             lane_frame;
  logic [1:0]             lane_span;
  logic [1:0]             lane_config;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_record[l] = record_data[32*l +: 32];
    assign lane_type[l]   = lane_record[l][31:30];
    assign lane_subrow[l] = lane_record[l][29:28];
    assign lane_start[l]  = lane_record[l][25:13];
    assign lane_end[l]    = lane_record[l][12:0];
    assign lane_frame[l]  = record_lanes[l] && lane_type[l] == REC_FRAME &&
                            lane_record[l][HEIGHT_W-1:0] != '0;
    assign lane_span[l]   = record_lanes[l] && lane_type[l] == REC_SPAN;
    assign lane_config[l] = record_lanes[l] && lane_type[l] == REC_CONFIG;
  end

  // ---------------------------------------------------------------------------
  // Slot acceptance
  // ---------------------------------------------------------------------------
  logic [HEIGHT_W-1:0] slots_left;
  logic                write_pointer;
  logic [5:0]          rows_pending;
  logic [5:0]          rows_unreleased;

  logic                in_frame;
  logic                opens_frame;
  logic                in_slot;
  logic [HEIGHT_W-1:0] new_height;
  logic [3:0]          engine_room;
  logic                accept;
  logic                close_slot;
  logic [1:0]          lane_taken;
  logic [1:0]          row_complete;
  logic [1:0]          release_now;

  assign in_frame    = slots_left != '0;
  assign opens_frame = !in_frame && (lane_frame != 2'b00);
  assign in_slot     = in_frame || opens_frame;
  assign new_height  = lane_frame[0] ? lane_record[0][HEIGHT_W-1:0] : lane_record[1][HEIGHT_W-1:0];

  // Records outside a frame are dropped. A frame start waits for the header
  // mailbox and until every accepted row is complete, so that a late abort
  // never empties the queues of records that belong to the next frame.
  // A configuration record in a slot waits until the slot's buffer has been
  // released, as if the slot had to enter its buffer first. Issued earlier,
  // it could reach the thresholds before the current frame's first camera
  // beat while the camera lags the reference.
  assign record_ready = !late_abort &&
                        (!in_slot ||
                         ((&engine_room) &&
                          (!opens_frame || (!frame_valid && rows_pending == '0)) &&
                          (lane_config == 2'b00 || rows_unreleased <= 6'd1)));

  assign accept     = record_valid && record_ready;
  assign close_slot = accept && in_slot && record_last;
  assign lane_taken = {accept && in_slot && lane_span[1],
                       accept && in_frame && lane_span[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_left    <= '0;
      write_pointer <= 1'b0;
    end else if (late_abort) begin
      slots_left    <= '0;
      write_pointer <= 1'b0;
    end else if (accept && in_slot) begin
      if (record_last) begin
        slots_left    <= (opens_frame ? new_height : slots_left) - HEIGHT_W'(1);
        write_pointer <= !write_pointer;
      end else if (opens_frame) begin
        slots_left <= new_height;
      end
    end
  end

  // Rows accepted and not yet complete, and not yet released. A completion
  // counts one cycle late, which only delays a waiting frame start.
  logic [1:0] row_completed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_pending    <= '0;
      rows_unreleased <= '0;
      row_completed   <= '0;
    end else if (late_abort) begin
      rows_pending    <= '0;
      rows_unreleased <= '0;
      row_completed   <= '0;
    end else begin
      rows_pending    <= rows_pending + 6'(close_slot) - 6'(row_completed[0]) - 6'(row_completed[1]);
      rows_unreleased <= rows_unreleased + 6'(close_slot) - 6'(release_now[0]) - 6'(release_now[1]);
      row_completed   <= row_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pending_in_range    : assert (late_abort || rows_unreleased != '1 || !close_slot);
      pending_before_free : assert (late_abort || rows_pending <= rows_unreleased);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame header mailbox
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (accept && opens_frame) begin
      frame_valid <= 1'b1;
    end else if (frame_take) begin
      frame_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && opens_frame) begin
      frame_height <= new_height;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer release and flag clear
  // ---------------------------------------------------------------------------
  // The written flags of a buffer clear in the edge that samples its release,
  // so the engines may write the next row from the following cycle. After
  // reset the flags of both buffers clear once before any engine starts.
  logic [1:0] clear_flags;
  logic [1:0] buffer_ready;
  logic       flags_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_clean <= 1'b0;
    end else begin
      flags_clean <= 1'b1;
    end
  end

  assign release_now  = buffer_release & buffer_full;
  assign clear_flags  = release_now | {2{late_abort || !flags_clean}};
  assign buffer_ready = ~buffer_full & {2{flags_clean}};

  // ---------------------------------------------------------------------------
  // Subrow engines
  // ---------------------------------------------------------------------------
  logic [3:0]       write_valid;
  logic [3:0]       write_buffer;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [3:0]       done_valid;
  logic [3:0]       done_buffer;

  for (genvar s = 0; s < 4; s++) begin : g_engine
    logic span_here;
    logic lane_select;

    // The flush bit of an entry is record_last itself, which equals
    // close_slot whenever the entry is pushed and is known earlier.
    assign lane_select = !(lane_taken[0] && lane_subrow[0] == 2'(s));
    assign span_here   = lane_taken[lane_select] && lane_subrow[lane_select] == 2'(s);

    rrc_render_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .late_abort     (late_abort),
      .entry_valid    (span_here || close_slot),
      .entry_span     (span_here),
      .entry_flush    (record_last),
      .entry_buffer   (write_pointer),
      .entry_start    (lane_start[lane_select]),
      .entry_end      (lane_end[lane_select]),
      .entry_room     (engine_room[s]),
      .buffer_ready   (buffer_ready),
      .buffer_release (release_now),
      .write_valid    (write_valid[s]),
      .write_buffer   (write_buffer[s]),
      .write_address  (write_address[s]),
      .write_data     (write_data[s]),
      .done_valid     (done_valid[s]),
      .done_buffer    (done_buffer[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------
  logic [1:0][3:0] done_seen;

  for (genvar b = 0; b < 2; b++) begin : g_state
    logic [3:0] done_now;

    assign done_now        = done_valid & ~(done_buffer ^ {4{1'(b)}});
    assign row_complete[b] = !buffer_full[b] && (&(done_seen[b] | done_now));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_seen[b]   <= '0;
        buffer_full[b] <= 1'b0;
      end else if (late_abort || release_now[b]) begin
        done_seen[b]   <= '0;
        buffer_full[b] <= 1'b0;
      end else begin
        done_seen[b] <= done_seen[b] | done_now;
        if (row_complete[b]) begin
          buffer_full[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        single_done     : assert (late_abort || (done_seen[b] & done_now) == '0);
        done_before_use : assert (!release_now[b] || done_now == '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Written-word flags
  // ---------------------------------------------------------------------------
  logic       read_buffer_sampled;
  logic [7:0] read_address_sampled;
  logic       read_buffer_data;

  always_ff @(posedge clk) begin
    if (cov_read_enable) begin
      read_buffer_sampled  <= cov_read_buffer;
      read_address_sampled <= cov_read_address;
    end
    read_buffer_data <= read_buffer_sampled;
  end

  rrc_render_flags u_flags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear_flags),
    .set_valid    (write_valid),
    .set_buffer   (write_buffer),
    .set_address  (write_address),
    .read_buffer  (read_buffer_sampled),
    .read_address (read_address_sampled),
    .read_written (cov_read_written)
  );

  // ---------------------------------------------------------------------------
  // Coverage memories
  // ---------------------------------------------------------------------------
  // A full buffer belongs to the reader and any other buffer to the engines,
  // so the port of each macro is selected by its full flag alone.
  logic [1:0][127:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_subrow
      logic       engine_write;
      logic       macro_enable;
      logic [7:0] macro_address;

      assign engine_write  = write_valid[s] && write_buffer[s] == 1'(b);
      assign macro_enable  = buffer_full[b] ? (cov_read_enable && cov_read_buffer == 1'(b)) : engine_write;
      assign macro_address = buffer_full[b] ? cov_read_address : write_address[s];

      rrc_sram_1p_256x32 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (!buffer_full[b]),
        .address    (macro_address),
        .write_data (write_data[s]),
        .read_data  (read_data[b][32*s +: 32])
      );

      always_ff @(posedge clk) begin
        if (rst_n) begin
          no_write_when_full : assert (!engine_write || !buffer_full[b]);
          no_write_on_clear  : assert (!engine_write || !clear_flags[b] || late_abort);
        end
      end
    end
  end

  assign cov_read_data = read_data[read_buffer_data];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_only_full : assert (!cov_read_enable || buffer_full[cov_read_buffer]);
    end
  end

endmodule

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
  logic [5:0]          rows_pending;
  logic [5:0]          rows_unreleased;

  logic                in_frame;
  logic                opens_frame;
  logic                in_slot;
  logic [HEIGHT_W-1:0] new_height;
  logic [3:0]          engine_room;
  logic                accept;
  logic                close_slot;
  logic [1:0]          row_complete;
  logic [1:0]          release_now;

  assign in_frame    = slots_left != '0;
  assign opens_frame = !in_frame && (lane_frame != 2'b00);
  assign in_slot     = in_frame || opens_frame;
  assign new_height  = lane_frame[0] ? lane_record[0][HEIGHT_W-1:0] : lane_record[1][HEIGHT_W-1:0];

  // Records outside a frame are dropped. A frame start waits for the header
  // mailbox and until every accepted row is complete, so that a late abort
  // never empties the queues of records that belong to the next frame.
  // A configuration record, inside a slot or between slots, waits until row
  // 2 of the open frame has been released. The reader has then issued that
  // frame's first window and taken its first camera beat, which load the
  // active copies. A wait for the slot's own buffer would stop the slot from
  // running ahead, and a record between slots has no slot.
  logic config_hold;

  assign record_ready = !late_abort &&
                        (lane_config == 2'b00 || !config_hold) &&
                        (!in_slot ||
                         ((&engine_room) &&
                          (!opens_frame || (!frame_valid && rows_pending == '0))));

  assign accept     = record_valid && record_ready;
  assign close_slot = accept && in_slot && record_last;

  // The slot's buffer is not held here. Each engine follows the slots by
  // their done entries. The count's clock opens for a late abort and for
  // any record that could open or close a slot, which leaves the late
  // accept decision out of the gate's enable.
  logic [HEIGHT_W-1:0] slots_next;
  logic                slots_change;
  logic                slots_clk;

  assign slots_change = late_abort || (record_valid && in_slot && (record_last || opens_frame));

  always_comb begin
    slots_next = slots_left;
    if (late_abort) begin
      slots_next = '0;
    end else if (accept && in_slot) begin
      if (record_last) begin
        slots_next = (opens_frame ? new_height : slots_left) - HEIGHT_W'(1);
      end else if (opens_frame) begin
        slots_next = new_height;
      end
    end
  end

  rrc_clock_gate u_gate_slots (
    .clk       (clk),
    .enable    (slots_change),
    .scan_en   (scan_en),
    .gated_clk (slots_clk)
  );

  always_ff @(posedge slots_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_left <= '0;
    end else begin
      slots_left <= slots_next;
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
      slots_loaded        : assert (!$past(rst_n) || slots_left == $past(slots_next));
      pending_in_range    : assert (late_abort || rows_unreleased != '1 || !close_slot);
      pending_before_free : assert (late_abort || rows_pending <= rows_unreleased);
      one_release         : assert (release_now != 2'b11);
    end
  end

  // Rows of the open frame released so far, up to 3. Rows of the previous
  // frame that were still unreleased at its frame start are counted off
  // first.
  logic       frame_open;
  logic [1:0] carried;
  logic [1:0] frame_released;
  logic       released;

  assign released    = release_now != 2'b00;
  assign config_hold = frame_open && frame_released != 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      carried        <= '0;
      frame_released <= '0;
    end else if (late_abort) begin
      frame_open     <= 1'b0;
      carried        <= '0;
      frame_released <= '0;
    end else if (accept && opens_frame) begin
      frame_open     <= 1'b1;
      carried        <= 2'(rows_unreleased) - 2'(released);
      frame_released <= '0;
    end else if (released && carried != '0) begin
      carried <= carried - 2'd1;
    end else if (released && frame_released != 2'd3) begin
      frame_released <= frame_released + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      carried_in_range : assert (late_abort || !(accept && opens_frame) || rows_unreleased <= 6'd2);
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

  // The clock opens while a frame start waits, and the height loads when
  // the record is taken
  logic header_clk;

  rrc_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (record_valid && opens_frame),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (accept && opens_frame) begin
      frame_height <= new_height;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      height_loaded : assert (frame_height === $past(accept && opens_frame ? new_height : frame_height));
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
  // Write queue entry (write, done, address, data), and the queue behind
  // each engine's head register
  localparam int WRITE_W       = 42;
  localparam int WRITE_INDEX_W = 3;

  logic [3:0]       write_valid;
  logic [3:0]       write_buffer;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [3:0]       done_valid;
  logic [3:0]       done_buffer;
  logic [1:0][3:0]  done_seen;

  for (genvar s = 0; s < 4; s++) begin : g_engine
    logic [1:0]             mine;
    logic [1:0]             push_count;
    logic [2*QX_W+1:0]      push_first;
    logic [2*QX_W+1:0]      push_second;
    logic [2*QX_W+1:0]      lane_item [2];
    logic [2*QX_W+1:0]      end_item;

    // A beat brings up to two spans of this subrow. The slot end rides on
    // the last of them, or goes alone when the last beat has none. The
    // items are formed without the accept decision, which only sets the
    // count, because that decision arrives late in the cycle.
    assign mine[0] = in_frame && lane_span[0] && lane_subrow[0] == 2'(s);
    assign mine[1] = in_slot && lane_span[1] && lane_subrow[1] == 2'(s);

    assign lane_item[0] = {1'b1, record_last && !mine[1], lane_start[0], lane_end[0]};
    assign lane_item[1] = {1'b1, record_last, lane_start[1], lane_end[1]};
    assign end_item     = {1'b0, 1'b1, {2*QX_W{1'b0}}};

    assign push_count  = !accept || !in_slot ? 2'd0 : (mine == 2'b11 ? 2'd2 : 2'(mine != 2'b00 || record_last));
    assign push_first  = mine[0] ? lane_item[0] : (mine[1] ? lane_item[1] : end_item);
    assign push_second = lane_item[1];

    logic [1:0]             queue_push_count;
    logic [WRITE_W-1:0]     queue_push_first;
    logic [WRITE_W-1:0]     queue_push_second;
    logic [WRITE_INDEX_W:0] queue_fill;
    logic [WRITE_W-1:0]     queue_head;
    logic [WRITE_W-1:0]     queue_unused;
    logic                   queue_pop;

    rrc_render_engine #(
      .WRITE_W       (WRITE_W),
      .WRITE_INDEX_W (WRITE_INDEX_W)
    ) u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .late_abort        (late_abort),
      .push_count        (push_count),
      .push_first        (push_first),
      .push_second       (push_second),
      .push_room         (engine_room[s]),
      .buffer_ready      (buffer_ready),
      .finished          ({done_seen[1][s], done_seen[0][s]}),
      .queue_push_count  (queue_push_count),
      .queue_push_first  (queue_push_first),
      .queue_push_second (queue_push_second),
      .queue_fill        (queue_fill),
      .queue_head        (queue_head),
      .queue_pop         (queue_pop),
      .write_valid       (write_valid[s]),
      .write_buffer      (write_buffer[s]),
      .write_address     (write_address[s]),
      .write_data        (write_data[s]),
      .done_valid        (done_valid[s]),
      .done_buffer       (done_buffer[s])
    );

    // Entries behind the engine's head register
    rrc_render_queue #(
      .INDEX_W (WRITE_INDEX_W),
      .WIDTH   (WRITE_W)
    ) u_writes (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flush       (late_abort),
      .push_count  (queue_push_count),
      .push_first  (queue_push_first),
      .push_second (queue_push_second),
      .room_two    (),
      .count       (queue_fill),
      .head_first  (queue_head),
      .head_second (queue_unused),
      .pop_count   ({1'b0, queue_pop})
    );
  end

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------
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
        single_done         : assert (late_abort || (done_seen[b] & done_now) == '0);
        done_before_use     : assert (!release_now[b] || done_now == '0);
        no_write_after_done : assert (late_abort || (done_seen[b] & write_valid & ~(write_buffer ^ {4{1'(b)}})) == '0);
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

  // The reader fetches a buffer's words in address order and the buffers in
  // turn, so the next read is expected one word after the last one, or at
  // word 0 of buffer 0 after reset and after a late abort. The flags sit
  // too far from the macros for a lookup in the read cycle, and too far from
  // the reader for one from its address, so they are looked up from a
  // register two reads ahead and registered there. A lookup counts only if
  // the buffer was already full when it was made, since an engine's last
  // write can land in the edge that fills it. A read at another address
  // finds no lookup and restarts the two from that address.
  logic       ahead_buffer;
  logic [7:0] ahead_address;
  logic       ahead_full;
  logic       lookup_buffer;
  logic [7:0] lookup_address;
  logic       ahead_match;
  logic       advanced;
  logic [3:0] lookup_written;
  logic [3:0] held_written;
  logic [3:0] ahead_written;
  logic       ahead_hit;

  assign ahead_match = {cov_read_buffer, cov_read_address} == {ahead_buffer, ahead_address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {ahead_buffer, ahead_address}   <= 9'd0;
      {lookup_buffer, lookup_address} <= 9'd1;
      ahead_full                      <= 1'b0;
      advanced                        <= 1'b0;
    end else if (late_abort) begin
      {ahead_buffer, ahead_address}   <= 9'd0;
      {lookup_buffer, lookup_address} <= 9'd1;
      ahead_full                      <= 1'b0;
      advanced                        <= 1'b0;
    end else if (cov_read_enable) begin
      advanced <= ahead_match;
      if (ahead_match) begin
        {ahead_buffer, ahead_address}   <= {lookup_buffer, lookup_address};
        {lookup_buffer, lookup_address} <= {lookup_buffer, lookup_address} + 9'd1;
        ahead_full                      <= buffer_full[lookup_buffer];
      end else begin
        {ahead_buffer, ahead_address}   <= {cov_read_buffer, cov_read_address} + 9'd1;
        {lookup_buffer, lookup_address} <= {cov_read_buffer, cov_read_address} + 9'd2;
        ahead_full                      <= 1'b0;
      end
    end else begin
      advanced <= 1'b0;
    end
  end

  // The lookup's register holds the flags of the word that has just become
  // the expected one, and a copy keeps them while the reader waits
  assign ahead_written = advanced ? lookup_written : held_written;

  always_ff @(posedge clk) begin
    held_written <= ahead_written;
  end

  assign ahead_hit = ahead_full && ahead_match;

  rrc_render_flags u_flags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear_flags),
    .set_valid     (write_valid),
    .set_buffer    (write_buffer),
    .set_address   (write_address),
    .ahead_buffer  (lookup_buffer),
    .ahead_address (lookup_address),
    .ahead_written (lookup_written),
    .read_buffer   (read_buffer_sampled),
    .read_address  (read_address_sampled),
    .read_written  (cov_read_written)
  );

  // ---------------------------------------------------------------------------
  // Coverage memories
  // ---------------------------------------------------------------------------
  // A full buffer belongs to the reader and any other buffer to the engines,
  // so the port of each macro is selected by its full flag alone. The reader
  // fills a word that no span wrote from its run state, so such a word is
  // not read. A read off the expected order reads all four macros.
  logic [1:0][127:0] read_data;
  logic [1:0][3:0]   macro_enables;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_subrow
      logic       engine_write;
      logic       reader_read;
      logic       macro_enable;
      logic [7:0] macro_address;

      assign engine_write  = write_valid[s] && write_buffer[s] == 1'(b);
      assign reader_read   = cov_read_enable && cov_read_buffer == 1'(b) && (ahead_written[s] || !ahead_hit);
      assign macro_enable  = buffer_full[b] ? reader_read : engine_write;
      assign macro_address = buffer_full[b] ? cov_read_address : write_address[s];

      assign macro_enables[b][s] = macro_enable;

      rrc_sram_1p_256x32 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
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

  // A word that the reader takes as written had its macro enabled at the
  // read edge, two edges before its data is taken. The check stays outside
  // the generate loops, where some simulators share one history among the
  // instances of a $past call.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_only_full    : assert (!cov_read_enable || buffer_full[cov_read_buffer]);
      written_word_read : assert (!$past(cov_read_enable, 2) || (cov_read_written & ~$past(macro_enables[cov_read_buffer], 2)) == '0);
    end
  end

endmodule

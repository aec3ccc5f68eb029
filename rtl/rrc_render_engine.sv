// ============================================================================
// rrc_render_engine.sv : span union and boundary-word writes of one subrow
// ============================================================================

module rrc_render_engine
  import rrc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            late_abort,

  input  logic            entry_valid,
  input  logic            entry_span,
  input  logic            entry_flush,
  input  logic            entry_buffer,
  input  logic [QX_W-1:0] entry_start,
  input  logic [QX_W-1:0] entry_end,
  output logic            entry_room,

  input  logic [1:0]      buffer_ready,
  input  logic [1:0]      buffer_release,

  output logic            write_valid,
  output logic            write_buffer,
  output logic [7:0]      write_address,
  output logic [31:0]     write_data,
  output logic            done_valid,
  output logic            done_buffer
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RECORD_W    = 3 + 2 * QX_W;

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            span;
    logic            flush;
    logic            buffer;
    logic [QX_W-1:0] start;
    logic [QX_W-1:0] last;
  } record_t;

  record_t record_in;
  record_t record_head;
  logic    head_valid;
  logic    head_writable;
  logic    head_room;
  logic    take;
  logic    room_one;
  logic    room_two;

  assign record_in = '{span: entry_span, flush: entry_flush, buffer: entry_buffer,
                       start: entry_start, last: entry_end};

  rrc_render_queue #(
    .INDEX_W (4),
    .WIDTH   (RECORD_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (late_abort),
    .push       (entry_valid),
    .push_data  (record_in),
    .room       (entry_room),
    .head_valid (head_valid),
    .head_data  (record_head),
    .pop        (take)
  );

  // ---------------------------------------------------------------------------
  // Buffer ownership
  // ---------------------------------------------------------------------------
  // A slot end marks its buffer finished for this engine until the reader
  // releases it. Records of the next row in that buffer wait in the queue,
  // even when the other engines have not yet finished the current row.
  logic [1:0] finished;

  assign head_writable = buffer_ready[record_head.buffer] && !finished[record_head.buffer];
  assign head_room     = record_head.flush ? room_two : room_one;
  assign take          = head_valid && head_writable && head_room && !late_abort;

  for (genvar b = 0; b < 2; b++) begin : g_owner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finished[b] <= 1'b0;
      end else if (late_abort || buffer_release[b]) begin
        finished[b] <= 1'b0;
      end else if (take && record_head.flush && record_head.buffer == 1'(b)) begin
        finished[b] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  logic            dispatch_span;
  logic            dispatch_flush;
  logic [QX_W-1:0] dispatch_start;
  logic [QX_W-1:0] dispatch_end;
  logic            dispatch_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_span  <= 1'b0;
      dispatch_flush <= 1'b0;
    end else begin
      dispatch_span  <= take && record_head.span;
      dispatch_flush <= take && record_head.flush;
    end
  end

  logic dispatch_clk;

  rrc_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_start  <= record_head.start;
    dispatch_end    <= record_head.last;
    dispatch_buffer <= record_head.buffer;
  end

  // ---------------------------------------------------------------------------
  // Union of overlapping spans
  // ---------------------------------------------------------------------------
  // A slot end first records a flush and closes the open interval one cycle
  // later, so that the merge stage never queues two intervals in one cycle.
  logic            open_valid;
  logic [QX_W-1:0] open_start;
  logic [QX_W-1:0] open_end;
  logic [QX_W:0]   open_after;
  logic            open_buffer;
  logic            flush_pending;

  logic            open_live;
  logic            extend;
  logic            grows;
  logic            close;
  logic            queue_push;

  assign open_live  = open_valid && !flush_pending;
  assign extend     = dispatch_span && open_live && {1'b0, dispatch_start} <= open_after;
  assign grows      = dispatch_end > open_end;
  assign close      = dispatch_span && open_live && !extend;
  assign queue_push = flush_pending || close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else if (late_abort) begin
      open_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (dispatch_span) begin
        open_valid <= 1'b1;
      end else if (flush_pending) begin
        open_valid <= 1'b0;
      end
      flush_pending <= dispatch_flush;
    end
  end

  logic end_clk;
  logic start_clk;

  rrc_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (dispatch_span && (!extend || grows)),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  rrc_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (dispatch_span && !extend),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge end_clk) begin
    open_end   <= dispatch_end;
    open_after <= {1'b0, dispatch_end} + 1'b1;
  end

  always_ff @(posedge start_clk) begin
    open_start <= dispatch_start;
  end

  always_ff @(posedge clk) begin
    if (dispatch_span || dispatch_flush) begin
      open_buffer <= dispatch_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Interval queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            has_interval;
    logic            flush;
    logic            buffer;
    logic [QX_W-1:0] start;
    logic [QX_W-1:0] last;
  } interval_t;

  interval_t  queue [QUEUE_DEPTH];
  interval_t  head;
  interval_t  closed;
  logic [1:0] queue_write_index;
  logic [1:0] queue_read_index;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [2:0] queue_claimed;

  assign closed = '{has_interval: open_valid, flush: flush_pending, buffer: open_buffer,
                    start: open_start, last: open_end};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic      entry_clk;
    interval_t entry;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_index == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= closed;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
    end else if (late_abort) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
    end else begin
      queue_write_index <= queue_write_index + 2'(queue_push);
      queue_read_index  <= queue_read_index + 2'(queue_pop);
      queue_count       <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Intervals that the dispatch register and the merge stage may still push
  assign queue_claimed = queue_count + 3'(flush_pending) + 3'(dispatch_flush) +
                         3'(dispatch_span && open_valid && !flush_pending);
  assign room_one      = queue_claimed <= 3'(QUEUE_DEPTH - 1);
  assign room_two      = queue_claimed <= 3'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_not_full : assert (!queue_push || late_abort || queue_count < 3'(QUEUE_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary pieces of the head interval
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        has_interval;
    logic        flush;
    logic        buffer;
    logic [7:0]  start_word;
    logic [31:0] start_bits;
    logic        has_end;
    logic [7:0]  end_word;
    logic [31:0] end_bits;
  } piece_t;

  logic        same_word;
  logic        ends_on_boundary;
  logic [31:0] low_mask;
  logic [31:0] high_mask;
  piece_t      pieces;
  piece_t      piece;
  logic        piece_valid;
  logic        piece_take;
  logic        piece_done;
  logic        piece_clk;

  assign head             = queue[queue_read_index];
  assign same_word        = head.start[QX_W-1:5] == head.last[QX_W-1:5];
  assign ends_on_boundary = &head.last[4:0];
  assign low_mask         = {32{1'b1}} << head.start[4:0];
  assign high_mask        = {32{1'b1}} >> (5'd31 - head.last[4:0]);

  assign pieces.has_interval = head.has_interval;
  assign pieces.flush        = head.flush;
  assign pieces.buffer       = head.buffer;
  assign pieces.start_word   = head.start[QX_W-1:5];
  assign pieces.start_bits   = same_word ? (low_mask & high_mask) : low_mask;
  assign pieces.has_end      = !(&head.last) && (ends_on_boundary || !same_word);
  assign pieces.end_word     = head.last[QX_W-1:5] + 8'(ends_on_boundary);
  assign pieces.end_bits     = ends_on_boundary ? '0 : high_mask;

  assign piece_take = queue_count != '0 && (!piece_valid || piece_done);
  assign queue_pop  = piece_take;

  rrc_clock_gate u_piece_gate (
    .clk       (clk),
    .enable    (piece_take),
    .scan_en   (scan_en),
    .gated_clk (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece <= pieces;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (late_abort) begin
      piece_valid <= 1'b0;
    end else if (piece_take) begin
      piece_valid <= 1'b1;
    end else if (piece_done) begin
      piece_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending word
  // ---------------------------------------------------------------------------
  // An interval can close the pending word and its own start word in one
  // cycle. A slot end that adds a third write takes a second cycle (phase).
  typedef struct packed {
    logic        write;
    logic        done;
    logic        buffer;
    logic [7:0]  address;
    logic [31:0] data;
  } word_t;

  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [31:0] pending_bits;
  logic        flush_phase;

  logic        flush_only;
  logic        merge_start;
  logic [31:0] start_merged;
  logic        close_pending;
  logic        close_start;
  logic        close_final;
  logic [7:0]  next_address;
  logic [31:0] next_bits;
  word_t       pending_word;
  word_t       start_word_out;
  word_t       final_word;
  word_t       first_word;
  word_t       second_word;
  logic        first_valid;
  logic        second_valid;
  logic        finish;
  logic [1:0]  words_needed;
  logic [1:0]  words_room;
  logic        advance;

  assign flush_only    = !piece.has_interval || flush_phase;
  assign merge_start   = !pending_valid || pending_address == piece.start_word;
  assign start_merged  = (merge_start && pending_valid) ? (pending_bits | piece.start_bits) : piece.start_bits;
  assign close_pending = !flush_only && pending_valid && !merge_start;
  assign close_start   = !flush_only && piece.has_end;
  assign close_final   = piece.flush;
  assign next_address  = piece.has_end ? piece.end_word : piece.start_word;
  assign next_bits     = piece.has_end ? piece.end_bits : start_merged;
  assign finish        = !(close_pending && close_start && close_final);

  assign pending_word   = '{write: 1'b1, done: 1'b0, buffer: piece.buffer,
                            address: pending_address, data: pending_bits};
  assign start_word_out = '{write: 1'b1, done: 1'b0, buffer: piece.buffer,
                            address: piece.start_word, data: start_merged};

  // The last word of a slot carries the done mark, or goes alone when the
  // slot left no pending word.
  always_comb begin
    final_word = '{write: 1'b1, done: 1'b1, buffer: piece.buffer,
                   address: next_address, data: next_bits};
    if (flush_only) begin
      final_word.write   = pending_valid;
      final_word.address = pending_address;
      final_word.data    = pending_bits;
    end
  end

  always_comb begin
    first_valid  = 1'b1;
    second_valid = 1'b0;
    first_word   = final_word;
    second_word  = final_word;
    if (close_pending) begin
      first_word   = pending_word;
      second_valid = close_start || close_final;
      second_word  = close_start ? start_word_out : final_word;
    end else if (close_start) begin
      first_word   = start_word_out;
      second_valid = close_final;
    end else if (!close_final) begin
      first_valid = 1'b0;
    end
  end

  assign words_needed = 2'(first_valid) + 2'(second_valid);
  assign advance      = piece_valid && words_needed <= words_room;
  assign piece_done   = advance && finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      flush_phase   <= 1'b0;
    end else if (late_abort) begin
      pending_valid <= 1'b0;
      flush_phase   <= 1'b0;
    end else if (advance) begin
      pending_valid <= !(close_final && finish);
      flush_phase   <= !finish;
    end
  end

  logic pending_clk;

  rrc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (advance && !flush_only),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= next_address;
    pending_bits    <= next_bits;
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // The memory takes one word a cycle from the head of this queue.
  localparam int WRITE_DEPTH = 2;

  word_t      write_queue [WRITE_DEPTH];
  word_t      write_head;
  logic       write_read_index;
  logic       write_write_index;
  logic [1:0] write_count;
  logic       write_pop;

  assign write_pop  = write_count != '0;
  assign words_room = 2'(WRITE_DEPTH) - write_count + 2'(write_pop);
  assign write_head = write_queue[write_read_index];

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write
    logic  slot_clk;
    logic  takes_first;
    word_t slot;

    assign takes_first = write_write_index == 1'(i);

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance && (takes_first ? first_valid : second_valid)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= takes_first ? first_word : second_word;
    end

    assign write_queue[i] = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_read_index  <= 1'b0;
      write_write_index <= 1'b0;
      write_count       <= '0;
    end else if (late_abort) begin
      write_read_index  <= 1'b0;
      write_write_index <= 1'b0;
      write_count       <= '0;
    end else begin
      if (write_pop) begin
        write_read_index <= !write_read_index;
      end
      if (advance) begin
        write_write_index <= write_write_index ^ (first_valid ^ second_valid);
        write_count       <= write_count + words_needed - 2'(write_pop);
      end else begin
        write_count <= write_count - 2'(write_pop);
      end
    end
  end

  assign write_valid   = write_pop && write_head.write;
  assign write_buffer  = write_head.buffer;
  assign write_address = write_head.address;
  assign write_data    = write_head.data;
  assign done_valid    = write_pop && write_head.done;
  assign done_buffer   = write_head.buffer;

endmodule

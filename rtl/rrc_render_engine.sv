// ============================================================================
// rrc_render_engine.sv : span union and coverage-word writes of one subrow
// ============================================================================

module rrc_render_engine
  import rrc_pkg::*;
#(
  parameter int WRITE_W       = 42,
  parameter int WRITE_INDEX_W = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        late_abort,

  input  logic [1:0]                  push_count,
  input  logic [2*QX_W+1:0]           push_first,
  input  logic [2*QX_W+1:0]           push_second,
  output logic                        push_room,

  input  logic [1:0]                  buffer_ready,
  input  logic [1:0]                  finished,

  output logic [1:0]                  queue_push_count,
  output logic [WRITE_W-1:0]          queue_push_first,
  output logic [WRITE_W-1:0]          queue_push_second,
  input  logic [WRITE_INDEX_W:0]      queue_fill,
  input  logic [WRITE_W-1:0]          queue_head,
  output logic                        queue_pop,

  output logic                        write_valid,
  output logic                        write_buffer,
  output logic [7:0]                  write_address,
  output logic [31:0]                 write_data,
  output logic                        done_valid,
  output logic                        done_buffer
);

  localparam int RECORD_INDEX_W = 2;
  localparam int WRITE_DEPTH    = 2 ** WRITE_INDEX_W + 1;

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------
  // An item is a span with its columns, or a bare slot end (span low). The
  // slot end rides on the last item of the subrow in the slot's last beat.
  // Items and entries carry no buffer, because the slots alternate between
  // the buffers and every slot ends in one done entry. The head register
  // alone keeps the buffer, which it toggles as a done entry leaves.
  typedef struct packed {
    logic            span;
    logic            slot_end;
    logic [QX_W-1:0] start;
    logic [QX_W-1:0] last;
  } item_t;

  item_t                   item_in [2];
  item_t                   queue_first;
  item_t                   queue_second;
  logic [RECORD_INDEX_W:0] queue_count;
  logic [1:0]              take_count;

  assign item_in[0] = push_first;
  assign item_in[1] = push_second;

  rrc_render_queue #(
    .INDEX_W (RECORD_INDEX_W),
    .WIDTH   ($bits(item_t))
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (late_abort),
    .push_count  (push_count),
    .push_first  (item_in[0]),
    .push_second (item_in[1]),
    .room_two    (push_room),
    .count       (queue_count),
    .head_first  (queue_first),
    .head_second (queue_second),
    .pop_count   (take_count)
  );

  // ---------------------------------------------------------------------------
  // Stage handshakes
  // ---------------------------------------------------------------------------
  // Each stage moves on when the next one is empty or empties in the same
  // cycle. The word stage alone waits on the write queue.
  logic dispatch_valid;
  logic flush_pending;
  logic word_valid;
  logic word_done;
  logic union_free;
  logic union_takes;
  logic flush_now;
  logic dispatch_free;
  logic take_one;
  logic word_advance;

  assign union_free    = !word_valid || word_done;
  assign flush_now     = flush_pending && union_free;
  assign union_takes   = dispatch_valid && !flush_pending && union_free;
  assign dispatch_free = !dispatch_valid || union_takes;
  assign take_one      = queue_first.slot_end || queue_count == (RECORD_INDEX_W + 1)'(1);
  assign take_count    = !dispatch_free || queue_count == '0 ? 2'd0 : (take_one ? 2'd1 : 2'd2);

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  logic  dispatch_second;
  item_t dispatch_a;
  item_t dispatch_b;
  logic  dispatch_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_second <= 1'b0;
    end else if (late_abort) begin
      dispatch_valid  <= 1'b0;
      dispatch_second <= 1'b0;
    end else if (dispatch_free) begin
      dispatch_valid  <= take_count != 2'd0;
      dispatch_second <= take_count == 2'd2;
    end
  end

  rrc_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (take_count != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_a <= queue_first;
    dispatch_b <= queue_second;
  end

  // ---------------------------------------------------------------------------
  // Union of overlapping spans
  // ---------------------------------------------------------------------------
  // Every comparison is made against the open interval and against span A
  // at once, and the results select, so that span B does not wait for the
  // merge of span A.
  logic            open_valid;
  logic [QX_W-1:0] open_start;
  logic [QX_W-1:0] open_end;
  logic [QX_W:0]   open_after;

  logic            span_a;
  logic            span_b;
  logic [QX_W:0]   a_after;
  logic            extend_a;
  logic            a_grows;
  logic            close_a;
  logic            middle_valid;
  logic            middle_is_open;
  logic [QX_W-1:0] middle_start;
  logic [QX_W-1:0] middle_end;
  logic            b_reaches_open;
  logic            b_reaches_a;
  logic            b_grows_open;
  logic            b_grows_a;
  logic            extend_b;
  logic            b_grows;
  logic            close_b;
  logic            final_valid;
  logic [QX_W-1:0] final_start;
  logic [QX_W-1:0] final_end;
  logic            slot_ends;

  assign span_a     = dispatch_a.span;
  assign span_b     = dispatch_second && dispatch_b.span;
  assign open_after = {1'b0, open_end} + 1'b1;
  assign a_after    = {1'b0, dispatch_a.last} + 1'b1;
  assign extend_a   = span_a && open_valid && {1'b0, dispatch_a.start} <= open_after;
  assign a_grows    = dispatch_a.last > open_end;
  assign close_a    = span_a && open_valid && !extend_a;

  // Open interval after span A
  assign middle_valid   = open_valid || span_a;
  assign middle_is_open = !span_a || (extend_a && !a_grows);
  assign middle_start   = extend_a || !span_a ? open_start : dispatch_a.start;
  assign middle_end     = middle_is_open ? open_end : dispatch_a.last;

  // Open interval after span B
  assign b_reaches_open = {1'b0, dispatch_b.start} <= open_after;
  assign b_reaches_a    = {1'b0, dispatch_b.start} <= a_after;
  assign b_grows_open   = dispatch_b.last > open_end;
  assign b_grows_a      = dispatch_b.last > dispatch_a.last;
  assign extend_b       = span_b && middle_valid && (middle_is_open ? b_reaches_open : b_reaches_a);
  assign b_grows        = middle_is_open ? b_grows_open : b_grows_a;
  assign close_b        = span_b && middle_valid && !extend_b;

  always_comb begin
    final_valid = middle_valid || span_b;
    final_start = middle_start;
    final_end   = middle_end;
    if (span_b && !extend_b) begin
      final_start = dispatch_b.start;
    end
    if (span_b && (!extend_b || b_grows)) begin
      final_end = dispatch_b.last;
    end
  end

  assign slot_ends = dispatch_a.slot_end || (dispatch_second && dispatch_b.slot_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else if (late_abort) begin
      open_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_now) begin
      open_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else if (union_takes) begin
      open_valid    <= final_valid;
      flush_pending <= slot_ends;
    end
  end

  logic open_clk;

  rrc_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (union_takes),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_start <= final_start;
    open_end   <= final_end;
  end

  // ---------------------------------------------------------------------------
  // Word input register
  // ---------------------------------------------------------------------------
  // Closed intervals in record order, or the open interval and a bare slot
  // end after the slot's last dispatch.
  typedef struct packed {
    logic            slot_end;
    logic [QX_W-1:0] start;
    logic [QX_W-1:0] last;
  } piece_t;

  piece_t closed_first;
  piece_t closed_second;
  piece_t open_piece;
  piece_t a_piece;
  piece_t end_piece;
  piece_t middle_piece;
  logic   word_load;
  logic   word_shift;
  logic   word_second;
  piece_t word_a;
  piece_t word_b;
  piece_t load_a;
  piece_t load_b;
  logic   load_second;

  assign open_piece   = '{slot_end: 1'b0, start: open_start, last: open_end};
  assign a_piece      = '{slot_end: 1'b0, start: dispatch_a.start, last: dispatch_a.last};
  assign middle_piece = '{slot_end: 1'b0, start: middle_start, last: middle_end};
  assign end_piece    = '{slot_end: 1'b1, start: '0, last: '0};

  // Span A closes only the open interval, and span B closes what A left
  assign closed_first  = close_a ? open_piece : middle_piece;
  assign closed_second = a_piece;

  always_comb begin
    if (flush_pending) begin
      load_a      = open_valid ? open_piece : end_piece;
      load_b      = end_piece;
      load_second = open_valid;
    end else begin
      load_a      = closed_first;
      load_b      = closed_second;
      load_second = close_a && close_b;
    end
  end

  assign word_load  = flush_now || (union_takes && (close_a || close_b));
  assign word_shift = word_valid && !word_done && word_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
    end else if (late_abort) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
    end else if (word_load) begin
      word_valid  <= 1'b1;
      word_second <= load_second;
    end else if (word_done) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
    end else if (word_shift && word_advance) begin
      word_second <= 1'b0;
    end
  end

  logic word_clk;

  rrc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load || (word_shift && word_advance)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a <= word_load ? load_a : word_b;
    word_b <= load_b;
  end

  // ---------------------------------------------------------------------------
  // Word stage
  // ---------------------------------------------------------------------------
  // The pending word collects the pieces that share its address. An item
  // pushes at most two entries, and the stage takes both items only when
  // they push at most two together.
  typedef struct packed {
    logic        write;
    logic        done;
    logic [7:0]  address;
    logic [31:0] data;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  address;
    logic [31:0] bits;
  } word_t;

  typedef struct packed {
    logic        has_end;
    logic [7:0]  start_address;
    logic [31:0] start_bits;
    logic [7:0]  end_address;
    logic [31:0] end_bits;
  } bounds_t;

  function automatic bounds_t bounds(piece_t piece);
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    logic        same_word;
    logic        on_boundary;
    low_mask              = {32{1'b1}} << piece.start[4:0];
    high_mask             = {32{1'b1}} >> (5'd31 - piece.last[4:0]);
    same_word             = piece.start[QX_W-1:5] == piece.last[QX_W-1:5];
    on_boundary           = &piece.last[4:0];
    bounds.has_end        = !(&piece.last) && (on_boundary || !same_word);
    bounds.start_address  = piece.start[QX_W-1:5];
    bounds.start_bits     = same_word ? (low_mask & high_mask) : low_mask;
    bounds.end_address    = piece.last[QX_W-1:5] + 8'(on_boundary);
    bounds.end_bits       = on_boundary ? '0 : high_mask;
  endfunction

  logic                   pending_valid;
  logic [7:0]             pending_address;
  logic [31:0]            pending_bits;
  word_t                  pending;
  logic [WRITE_INDEX_W:0] write_count;
  logic                   word_room;
  bounds_t                bounds_a;
  bounds_t                bounds_b;

  logic                   merge_a;
  word_t                  start_a;
  word_t                  after_a;
  logic [1:0]             entries_a;
  logic                   merge_b;
  word_t                  start_b;
  word_t                  after_b;
  logic [1:0]             entries_b;
  logic                   take_both;
  entry_t                 entry_out [2];
  logic [1:0]             entry_count;
  word_t                  pending_next;

  assign pending      = '{valid: pending_valid, address: pending_address, bits: pending_bits};
  assign word_room    = write_count <= (WRITE_INDEX_W + 1)'(WRITE_DEPTH - 2);
  assign word_advance = word_valid && word_room;
  assign bounds_a     = bounds(word_a);
  assign bounds_b     = bounds(word_b);

  // Item A against the pending word
  assign merge_a = pending.valid && pending.address == bounds_a.start_address;
  assign start_a = '{valid: 1'b1, address: bounds_a.start_address,
                     bits: merge_a ? (pending.bits | bounds_a.start_bits) : bounds_a.start_bits};

  always_comb begin
    if (word_a.slot_end) begin
      after_a   = '0;
      entries_a = 2'd1;
    end else begin
      after_a   = bounds_a.has_end ? '{valid: 1'b1, address: bounds_a.end_address, bits: bounds_a.end_bits} : start_a;
      entries_a = 2'(pending.valid && !merge_a) + 2'(bounds_a.has_end);
    end
  end

  // Item B against the word that A leaves pending, with both addresses
  // compared at once
  logic b_meets_start;
  logic b_meets_end;

  assign b_meets_start = bounds_a.start_address == bounds_b.start_address;
  assign b_meets_end   = bounds_a.end_address == bounds_b.start_address;
  assign merge_b       = !word_a.slot_end && (bounds_a.has_end ? b_meets_end : b_meets_start);
  assign start_b       = '{valid: 1'b1, address: bounds_b.start_address,
                           bits: merge_b ? (after_a.bits | bounds_b.start_bits) : bounds_b.start_bits};

  always_comb begin
    if (word_b.slot_end) begin
      after_b   = '0;
      entries_b = 2'd1;
    end else begin
      after_b   = bounds_b.has_end ? '{valid: 1'b1, address: bounds_b.end_address, bits: bounds_b.end_bits} : start_b;
      entries_b = 2'(!merge_b) + 2'(bounds_b.has_end);
    end
  end

  assign take_both = word_second && 3'(entries_a) + 3'(entries_b) <= 3'd2;
  assign word_done = word_advance && (take_both || !word_second);

  // Entries in order, A's before B's
  always_comb begin
    entry_t pending_entry;
    entry_t start_a_entry;
    entry_t after_a_entry;
    entry_t start_b_entry;
    pending_entry = '{write: pending.valid, done: word_a.slot_end,
                      address: pending.address, data: pending.bits};
    start_a_entry = '{write: 1'b1, done: 1'b0,
                      address: start_a.address, data: start_a.bits};
    after_a_entry = '{write: 1'b1, done: word_b.slot_end,
                      address: after_a.address, data: after_a.bits};
    start_b_entry = '{write: 1'b1, done: 1'b0,
                      address: start_b.address, data: start_b.bits};

    entry_out[0] = pending_entry;
    entry_out[1] = start_a_entry;
    entry_count  = entries_a;
    if (!word_a.slot_end && !(pending.valid && !merge_a)) begin
      entry_out[0] = start_a_entry;
    end
    if (take_both && entries_b != 2'd0) begin
      if (entries_a == 2'd0) begin
        entry_out[0] = (word_b.slot_end || !merge_b) ? after_a_entry : start_b_entry;
        entry_out[1] = start_b_entry;
      end else begin
        entry_out[1] = (word_b.slot_end || !merge_b) ? after_a_entry : start_b_entry;
      end
      entry_count = entries_a + entries_b;
    end
    if (!word_advance) begin
      entry_count = 2'd0;
    end
  end

  assign pending_next = take_both ? after_b : after_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (late_abort) begin
      pending_valid <= 1'b0;
    end else if (word_advance) begin
      pending_valid <= pending_next.valid;
    end
  end

  logic pending_clk;

  rrc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (word_advance),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= pending_next.address;
    pending_bits    <= pending_next.bits;
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // Only this queue waits for the buffer. Its oldest entry sits in a head
  // register that drives the macro pins, so that the long path to the
  // coverage column, whose clock comes early, starts at a register and not
  // behind the read multiplexer of the queue. The head goes to the macro
  // when the buffer is not full and this engine has not yet finished its
  // row.
  logic       head_valid;
  entry_t     head;
  logic       head_free;
  logic       head_from_queue;
  logic       head_from_stage;
  logic       write_pop;
  logic       head_buffer;

  // The queue behind the head register is instantiated beside the engine
  // in the renderer, which keeps the repeated engine module small.
  assign write_count       = (WRITE_INDEX_W + 1)'(queue_fill) + (WRITE_INDEX_W + 1)'(head_valid);
  assign head_free         = !head_valid || write_pop;
  assign head_from_queue   = head_free && queue_fill != '0;
  assign head_from_stage   = head_free && queue_fill == '0 && entry_count != 2'd0;
  assign queue_push_count  = head_from_stage ? entry_count - 2'd1 : entry_count;
  assign queue_push_first  = head_from_stage ? entry_out[1] : entry_out[0];
  assign queue_push_second = entry_out[1];
  assign queue_pop         = head_from_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (late_abort) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_from_queue || head_from_stage;
    end
  end

  logic head_clk;

  rrc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_from_queue || head_from_stage),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_queue ? queue_head : entry_out[0];
  end

  assign write_pop = head_valid && buffer_ready[head_buffer] && !finished[head_buffer];

  // Slots restart in buffer 0 after a late abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_buffer <= 1'b0;
    end else if (late_abort) begin
      head_buffer <= 1'b0;
    end else if (write_pop && head.done) begin
      head_buffer <= !head_buffer;
    end
  end

  assign write_valid   = write_pop && head.write;
  assign write_buffer  = head_buffer;
  assign write_address = head.address;
  assign write_data    = head.data;
  assign done_valid    = write_pop && head.done;
  assign done_buffer   = head_buffer;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      word_stage_fits : assert (!word_advance || late_abort || entry_count <= 2'd2);
      head_first      : assert (late_abort || head_valid || queue_fill == '0);
      pair_in_slot    : assert (!dispatch_valid || !dispatch_second || !dispatch_a.slot_end);
    end
  end

endmodule

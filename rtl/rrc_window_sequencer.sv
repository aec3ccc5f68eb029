// ============================================================================
// rrc_window_sequencer.sv : reader passes, frame pairing and late detection
// ============================================================================

module rrc_window_sequencer
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Renderer handshake
  input  logic [1:0]          buffer_full,
  output logic [1:0]          buffer_release,
  output logic                late_abort,
  input  logic                frame_valid,
  input  logic [HEIGHT_W-1:0] frame_height,
  output logic                frame_take,

  // Camera pairing
  input  logic                camera_start,
  input  logic                camera_tuser_drop,
  output logic [HEIGHT_W-1:0] camera_height,
  output logic                camera_late,

  // Step entries
  input  logic                entry_ready,
  output logic                entry_valid,
  output logic                entry_read,
  output logic                entry_store,
  output logic                entry_buffer,
  output logic [7:0]          entry_word,
  output logic                entry_issue,
  output logic                entry_late,

  // Pass in progress, from its first entry on
  output logic                pass_store,
  output logic [2:0]          pass_slot,
  output logic [4:0]          pass_rows,
  output logic                pass_first
);

  localparam int PASS_W = HEIGHT_W + 1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Pass in progress
  logic                pass_run;
  logic [8:0]          pass_word;
  logic [1:0]          pass_low;
  logic [PASS_W-1:0]   rows_left;
  logic                pass_windows;
  logic                pass_buffer;

  // Current frame
  logic                current_valid;
  logic [HEIGHT_W-1:0] current_height;
  logic                current_drop;
  logic                current_abort;
  logic                current_camera;

  // Next frame, rows 0 and 1 read during the last two passes of the current
  logic                next_valid;
  logic [HEIGHT_W-1:0] next_height;
  logic                next_second;
  logic                next_drop;

  logic                buffer_pointer;
  logic [1:0]          release_pending;

  // --------------------------------------------------------------------------
  // Candidate for the next pass
  // --------------------------------------------------------------------------
  logic              current_more;
  logic              early;
  logic              second;
  logic              body;
  logic              at_height;
  logic [PASS_W-1:0] left_down;
  logic [PASS_W-1:0] left_next;
  logic              full_now;
  logic [2:0]        slot_up;
  logic              promote;
  logic              fresh;

  logic              start_ok;
  logic [1:0]        start_low;
  logic [PASS_W-1:0] start_left;
  logic              start_windows;
  logic              start_first;
  logic              start_store;
  logic [2:0]        start_slot;
  logic [4:0]        start_rows;
  logic              start_take;
  logic              start_second;
  logic              start_abort;

  // Kind of the following pass, registered. Its inputs change only when a
  // pass starts, at least 255 cycles before the next pass can start. The
  // row counts feed only the row count register and are not registered.
  // rows_left is H - R and goes negative in the last pass, H + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_more <= 1'b0;
      early        <= 1'b0;
      second       <= 1'b0;
      body         <= 1'b0;
      at_height    <= 1'b0;
    end else begin
      current_more <= current_valid & ~rows_left[PASS_W-1];
      early        <= pass_low <= 2'd1;
      second       <= pass_low == 2'd1;
      body         <= (pass_low >= 2'd2) & ~rows_left[PASS_W-1] & (rows_left >= PASS_W'(2));
      at_height    <= rows_left == PASS_W'(1);
    end
  end

  assign left_down = rows_left - 1'b1;
  assign left_next = PASS_W'(next_height) - (next_second ? PASS_W'(2) : PASS_W'(1));

  assign full_now = buffer_full[buffer_pointer];
  assign slot_up  = (pass_slot == 3'd4) ? 3'd0 : pass_slot + 3'd1;
  assign promote  = ~current_more & next_valid;
  assign fresh    = ~current_more & ~next_valid;

  always_comb begin
    start_ok      = 1'b1;
    start_low     = (pass_low == 2'd3) ? 2'd3 : pass_low + 2'd1;
    start_left    = left_down;
    start_windows = pass_low != 2'd0;
    start_first   = second;
    start_store   = 1'b0;
    start_slot    = slot_up;
    start_rows    = {1'b0, pass_rows[4:1]};
    start_take    = 1'b0;
    start_second  = 1'b0;
    start_abort   = 1'b0;
    if (current_more) begin
      if (early) begin
        start_ok    = full_now;
        start_store = 1'b1;
        start_rows  = {1'b1, pass_rows[4:1]};
      end else if (body) begin
        start_abort = ~current_abort & ~full_now;
        start_store = ~current_abort & full_now;
        start_rows  = {start_store, pass_rows[4:1]};
      end else if (at_height) begin
        start_take  = frame_valid & full_now;
        start_store = start_take;
      end else begin
        start_second = next_valid & ~next_second & full_now;
        start_store  = start_second;
      end
    end else if (next_valid) begin
      start_ok      = full_now;
      start_low     = next_second ? 2'd2 : 2'd1;
      start_left    = left_next;
      start_windows = next_second;
      start_first   = next_second;
      start_store   = 1'b1;
      start_slot    = next_second ? slot_up : pass_slot;
      start_rows    = next_second ? 5'b11100 : 5'b11000;
    end else begin
      start_ok      = frame_valid & full_now;
      start_low     = 2'd0;
      start_left    = PASS_W'(frame_height);
      start_windows = 1'b0;
      start_first   = 1'b0;
      start_store   = 1'b1;
      start_rows    = 5'b10000;
      start_take    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry emission
  // --------------------------------------------------------------------------
  // A window pass closes with an entry that issues window 255 and reads
  // nothing. The next pass starts in that same entry when it can, so that a
  // row of windows takes 256 entries.
  logic normal;
  logic closing;
  logic waiting;
  logic start;
  logic drop_current;
  logic drop_next;

  assign normal  = pass_run & ~pass_word[8];
  assign closing = pass_run & pass_word[8];
  assign waiting = ~pass_run;
  assign start   = (closing | waiting) & start_ok;

  assign drop_current = camera_tuser_drop & current_valid & ~current_camera;
  assign drop_next    = camera_tuser_drop & ~drop_current & next_valid;

  assign entry_valid  = entry_ready & (normal | closing | start);
  assign entry_read   = normal | start;
  assign entry_word   = normal ? pass_word[7:0] : 8'd0;
  assign entry_store  = normal ? pass_store : start & start_store;
  assign entry_buffer = normal ? pass_buffer : buffer_pointer;
  assign entry_issue  = (normal & pass_windows) | closing;
  assign entry_late   = current_abort;

  // --------------------------------------------------------------------------
  // Pass registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run     <= 1'b0;
      pass_word    <= '0;
      pass_low     <= '0;
      pass_windows <= 1'b0;
      pass_store   <= 1'b0;
      pass_buffer  <= 1'b0;
      pass_slot    <= '0;
      pass_rows    <= '0;
      pass_first   <= 1'b0;
    end else if (entry_valid) begin
      if (start) begin
        pass_run     <= 1'b1;
        pass_word    <= 9'd1;
        pass_low     <= start_low;
        pass_windows <= start_windows;
        pass_store   <= start_store;
        pass_buffer  <= buffer_pointer;
        pass_slot    <= start_slot;
        pass_rows    <= start_rows;
        pass_first   <= start_first;
      end else if (closing) begin
        pass_run <= 1'b0;
      end else if (pass_word == 9'd255 && !pass_windows) begin
        pass_run <= 1'b0;
      end else begin
        pass_word <= pass_word + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_drop   <= 1'b0;
      current_abort  <= 1'b0;
      current_camera <= 1'b0;
      next_valid     <= 1'b0;
      next_second    <= 1'b0;
      next_drop      <= 1'b0;
      camera_late    <= 1'b0;
    end else begin
      // Drops reach a frame only before its camera frame starts, so the mark
      // taken at the start is final for all of its results.
      if (camera_start) begin
        current_camera <= 1'b1;
        camera_late    <= current_drop;
      end
      if (drop_current) begin
        current_drop <= 1'b1;
      end
      if (drop_next) begin
        next_drop <= 1'b1;
      end

      if (entry_valid && closing && !start && !current_more) begin
        current_valid <= 1'b0;
      end

      if (entry_valid && start) begin
        if (start_abort) begin
          current_abort <= 1'b1;
        end
        if (current_more && start_take) begin
          next_valid  <= 1'b1;
          next_second <= 1'b0;
          next_drop   <= 1'b0;
        end
        if (start_second) begin
          next_second <= 1'b1;
        end
        if (promote) begin
          current_valid  <= 1'b1;
          current_drop   <= next_drop | drop_next;
          current_abort  <= 1'b0;
          current_camera <= 1'b0;
          next_valid     <= 1'b0;
        end
        if (fresh) begin
          current_valid  <= 1'b1;
          current_drop   <= 1'b0;
          current_abort  <= 1'b0;
          current_camera <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row count and heights
  // --------------------------------------------------------------------------
  // These change only when a pass starts, and their clock opens for that
  // entry alone
  logic                pass_start;
  logic                start_clk;
  logic [PASS_W-1:0]   rows_left_next;
  logic [HEIGHT_W-1:0] current_height_next;
  logic [HEIGHT_W-1:0] next_height_next;

  assign pass_start = entry_valid & start;

  always_comb begin
    rows_left_next      = rows_left;
    current_height_next = current_height;
    next_height_next    = next_height;
    if (pass_start) begin
      rows_left_next = start_left;
      if (current_more && start_take) begin
        next_height_next = frame_height;
      end
      if (promote) begin
        current_height_next = next_height;
      end
      if (fresh) begin
        current_height_next = frame_height;
      end
    end
  end

  rrc_clock_gate u_gate_start (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_left      <= '0;
      current_height <= '0;
      next_height    <= '0;
    end else begin
      rows_left      <= rows_left_next;
      current_height <= current_height_next;
      next_height    <= next_height_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_fields_held : assert (!$past(rst_n) || {rows_left, current_height, next_height} == $past({rows_left_next, current_height_next, next_height_next}));
    end
  end

  assign camera_height = current_height;

  // --------------------------------------------------------------------------
  // Coverage buffer handshake
  // --------------------------------------------------------------------------
  logic last_read;

  assign last_read = entry_valid & normal & pass_store & (pass_word == 9'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_pointer  <= 1'b0;
      release_pending <= '0;
      buffer_release  <= '0;
      late_abort      <= 1'b0;
      frame_take      <= 1'b0;
    end else begin
      if (entry_valid && start && start_abort) begin
        buffer_pointer <= 1'b0;
      end else if (entry_valid && start && start_store) begin
        buffer_pointer <= ~buffer_pointer;
      end
      release_pending <= {last_read & pass_buffer, last_read & ~pass_buffer};
      buffer_release  <= release_pending;
      late_abort      <= entry_valid & start & start_abort;
      frame_take      <= entry_valid & start & start_take;

      height_legal        : assert (!(entry_valid && start && start_take) || frame_height >= 8);
      late_after_camera   : assert (!(entry_valid && start && start_abort) || current_camera);
      drop_before_start   : assert (!(camera_start && camera_tuser_drop));
      start_pairs_current : assert (!camera_start || (current_valid && !current_camera));
    end
  end

endmodule

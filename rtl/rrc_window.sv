// ============================================================================
// rrc_window.sv : line buffers, coverage window and credit count
// ============================================================================

module rrc_window
  import rrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Renderer handshake
  input  logic [1:0]              buffer_full,
  output logic [1:0]              buffer_release,
  output logic                    late_abort,
  input  logic                    frame_valid,
  input  logic [HEIGHT_W-1:0]     frame_height,
  output logic                    frame_take,

  // Coverage reader
  output logic                    cover_request,
  output logic                    cover_buffer,
  output logic [7:0]              cover_address,
  input  logic [PIXELS*COV_W-1:0] cover_word,

  // Camera input
  input  logic                    camera_accept,
  input  logic                    camera_start,
  input  logic                    camera_tuser_drop,
  output logic                    camera_primed,
  output logic [HEIGHT_W-1:0]     camera_height,
  output logic                    camera_late,

  // Configuration and refresh updates
  input  logic [CFG_W-1:0]        cfg_bus,
  input  logic [UPD_W-1:0]        update_bus,

  // To tile 0
  output logic [REF_W-1:0]        ref_bus
);

  localparam int LINES       = 5;
  localparam int WORD_W      = PIXELS * COV_W;
  localparam int EDGE_W      = 2 * COV_W;
  localparam int QUEUE_DEPTH = 6;

  // A frame counts as primed for the camera 10 cycles after its first window
  // leaves the queue, when ref_bus has held that window for 7 cycles. Tile 0
  // needs 6 to have it ready for the first beat, and a back-to-back frame
  // start needs at most 11.
  localparam int PRIME_DELAY = 10;

  typedef struct packed {
    logic       read;
    logic [7:0] word;
    logic       pass;
    logic       issue;
    logic       late;
  } step_t;

  localparam int STEP_W = 12;

  typedef struct packed {
    logic       read;
    logic       row_start;
    logic       pass;
    logic       issue;
    logic       first;
    logic       late;
  } stage_t;

  typedef struct packed {
    logic       store;
    logic [2:0] slot;
    logic [4:0] rows;
    logic       first;
  } pass_t;

  // Distance from the newest line buffer to line buffer j, 1 to 4 for the
  // rows R-4 to R-1 of the pass
  function automatic logic [2:0] slot_distance(input logic [2:0] line, input logic [2:0] slot);
    logic [3:0] distance;
    distance = {1'b0, line} + 4'd5 - {1'b0, slot};
    if (distance >= 4'd5) begin
      distance = distance - 4'd5;
    end
    return distance[2:0];
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic  entry_ready;
  logic  entry_valid;
  logic  entry_store;
  step_t entry;
  pass_t pass_now;

  rrc_window_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .buffer_full       (buffer_full),
    .buffer_release    (buffer_release),
    .late_abort        (late_abort),
    .frame_valid       (frame_valid),
    .frame_height      (frame_height),
    .frame_take        (frame_take),
    .camera_start      (camera_start),
    .camera_tuser_drop (camera_tuser_drop),
    .camera_height     (camera_height),
    .camera_late       (camera_late),
    .entry_ready       (entry_ready),
    .entry_valid       (entry_valid),
    .entry_read        (entry.read),
    .entry_store       (entry_store),
    .entry_buffer      (cover_buffer),
    .entry_word        (entry.word),
    .entry_issue       (entry.issue),
    .entry_late        (entry.late),
    .pass_store        (pass_now.store),
    .pass_slot         (pass_now.slot),
    .pass_rows         (pass_now.rows),
    .pass_first        (pass_now.first)
  );

  assign cover_request = entry_valid & entry_store;
  assign cover_address = entry.word;

  // --------------------------------------------------------------------------
  // Pass of each step
  // --------------------------------------------------------------------------
  // A step carries a pass bit instead of the store flag, slot, rows and first
  // flag of its pass, which are looked up in the sequencer's pass registers
  // or in a copy of them for the pass before. A pass takes at least 256
  // steps and at most nine are in flight, so no step can be two passes old.
  // The first step of a pass reads word 0, and its fields are those of the
  // pass it starts.
  logic  entry_start;
  logic  pass_toggle;
  pass_t pass_before;

  assign entry_start = entry.read & (entry.word == 8'd0);
  assign entry.pass  = pass_toggle ^ entry_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_toggle <= 1'b0;
    end else if (entry_valid && entry_start) begin
      pass_toggle <= ~pass_toggle;
    end
  end

  logic before_clk;

  rrc_clock_gate u_gate_before (
    .clk       (clk),
    .enable    (entry_valid & entry_start),
    .scan_en   (scan_en),
    .gated_clk (before_clk)
  );

  always_ff @(posedge before_clk) begin
    pass_before <= pass_now;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pass_before_loaded : assert (pass_before === $past(entry_valid && entry_start ? pass_now : pass_before));
    end
  end

  // --------------------------------------------------------------------------
  // Step queue and credit
  // --------------------------------------------------------------------------
  // A step enters the queue when it is issued to the coverage read, and its
  // coverage word is pushed when it returns, four cycles later.
  logic [3:0]        delay_valid;
  logic              head_valid;
  logic [2:0]        head_index;
  step_t             head;
  logic              pop;
  logic              credit_room;
  logic [3:0]        credit;
  logic [2:0]        outstanding;
  logic [2:0]        step1_index;
  logic [2:0]        step2_index;
  logic [2:0]        step3_index;
  logic [WORD_W-1:0] step1_word;
  logic [WORD_W-1:0] step3_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], entry_valid};
    end
  end

  rrc_window_queue #(
    .STEP_W (STEP_W),
    .WORD_W (WORD_W)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enter       (entry_valid),
    .enter_step  (entry),
    .push        (delay_valid[3]),
    .push_word   (cover_word),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_index  (head_index),
    .head_step   (head),
    .store_index (step1_index),
    .store_word  (step1_word),
    .shift_index (step3_index),
    .shift_word  (step3_word)
  );

  // A beat accepted in this cycle frees its credit at once
  assign credit_room = (credit != 4'(REF_AHEAD)) | camera_accept;
  assign pop         = head_valid & (~head.issue | credit_room);
  assign entry_ready = outstanding != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit      <= '0;
      outstanding <= '0;
    end else begin
      credit      <= credit + 4'(pop & head.issue) - 4'(camera_accept);
      outstanding <= outstanding + 3'(entry_valid) - 3'(pop);

      credit_limit      : assert (credit <= 4'(REF_AHEAD));
      credit_underflow  : assert (!camera_accept || credit != 4'd0 || (pop && head.issue));
      outstanding_limit : assert (outstanding <= 3'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Camera pairing
  // --------------------------------------------------------------------------
  logic [3:0] prime_count;
  logic       head_first;

  assign head_first = head.read & (head.word == 8'd1)
                    & ((head.pass == pass_toggle) ? pass_now.first : pass_before.first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count   <= '0;
      camera_primed <= 1'b0;
    end else begin
      if (pop && head.issue && head_first) begin
        prime_count <= 4'(PRIME_DELAY);
      end else if (prime_count != 4'd0) begin
        prime_count <= prime_count - 4'd1;
      end
      if (camera_start) begin
        camera_primed <= 1'b0;
      end else if (prime_count == 4'd1) begin
        camera_primed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step stage 1, line buffer and gain table access
  // --------------------------------------------------------------------------
  logic              step1_valid;
  step_t             step1;
  pass_t             step1_pass;
  logic              step1_first;
  logic [7:0]        step1_region;
  logic              head_last;
  logic [7:0]        head_region;
  logic [LINES-1:0]  line_read;
  logic [LINES-1:0]  line_write;
  logic [47:0]       line_data [LINES];
  logic [2:0]        line_distance [LINES];
  logic [LINES-1:0]  line_row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_valid <= 1'b0;
    end else begin
      step1_valid <= pop;
      for (int j = 0; j < LINES; j++) begin
        line_port_rule : assert (!(line_read[j] && line_write[j]));
      end
    end
  end

  // Window k is issued by the entry that reads word k + 1, and window 255 by
  // an entry that reads nothing or starts the next pass at word 0. The
  // region is registered with the step, because the gain table compares it
  // for its read enable in the read cycle.
  assign head_last   = ~head.read | (head.word == 8'd0);
  assign head_region = head_last ? 8'd255 : head.word - 8'd1;

  always_ff @(posedge clk) begin
    if (pop) begin
      step1        <= head;
      step1_index  <= head_index;
      step1_region <= head_region;
    end
  end

  assign step1_pass  = (step1.pass == pass_toggle) ? pass_now : pass_before;
  assign step1_first = step1.read & (step1.word == 8'd1) & step1_pass.first;

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      line_distance[j]  = slot_distance(3'(j), step1_pass.slot);
      line_row_valid[j] = 1'b0;
      for (int i = 0; i < WIN_ROWS - 1; i++) begin
        if (line_distance[j] == 3'(i + 1)) begin
          line_row_valid[j] = step1_pass.rows[i];
        end
      end
      line_write[j] = step1_valid & step1.read & step1_pass.store & (line_distance[j] == 3'd0);
      line_read[j]  = step1_valid & step1.read & line_row_valid[j];
    end
  end

  rrc_sram_1p_256x48 u_line0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_read[0] | line_write[0]),
    .write      (line_write[0]),
    .address    (step1.word),
    .write_data ({8'd0, step1_word}),
    .read_data  (line_data[0])
  );

  rrc_sram_1p_256x48 u_line1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_read[1] | line_write[1]),
    .write      (line_write[1]),
    .address    (step1.word),
    .write_data ({8'd0, step1_word}),
    .read_data  (line_data[1])
  );

  rrc_sram_1p_256x48 u_line2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_read[2] | line_write[2]),
    .write      (line_write[2]),
    .address    (step1.word),
    .write_data ({8'd0, step1_word}),
    .read_data  (line_data[2])
  );

  rrc_sram_1p_256x48 u_line3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_read[3] | line_write[3]),
    .write      (line_write[3]),
    .address    (step1.word),
    .write_data ({8'd0, step1_word}),
    .read_data  (line_data[3])
  );

  rrc_sram_1p_256x48 u_line4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_read[4] | line_write[4]),
    .write      (line_write[4]),
    .address    (step1.word),
    .write_data ({8'd0, step1_word}),
    .read_data  (line_data[4])
  );

  logic [GAIN_W-1:0]   table_gain;
  logic [OFFSET_W-1:0] table_offset;

  rrc_gain_table u_gain_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_bus     (cfg_bus),
    .update_bus  (update_bus),
    .read_enable (step1_valid & step1.issue),
    .read_region (step1_region),
    .frame_start (step1_first),
    .gain        (table_gain),
    .offset      (table_offset)
  );

  // --------------------------------------------------------------------------
  // Step stages 2 and 3, waiting for the macro read data
  // --------------------------------------------------------------------------
  logic              step2_valid;
  logic              step3_valid;
  stage_t            step2;
  stage_t            step3;
  pass_t             step3_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step2_valid <= 1'b0;
      step3_valid <= 1'b0;
    end else begin
      step2_valid <= step1_valid;
      step3_valid <= step2_valid;
    end
  end

  always_ff @(posedge clk) begin
    step2.read      <= step1.read;
    step2.row_start <= step1.word == 8'd0;
    step2.pass      <= step1.pass;
    step2.issue     <= step1.issue;
    step2.first     <= step1_first;
    step2.late      <= step1.late;
    step2_index     <= step1_index;
    step3           <= step2;
    step3_index     <= step2_index;
  end

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------
  // Rows 0 to 3 come from the four older line buffers, row 4 from the
  // coverage word that is written to the newest one. Rows outside the
  // frame, and rows after a late abort, read as zero.
  logic [WORD_W-1:0] new_row [WIN_ROWS];

  assign step3_pass = (step3.pass == pass_toggle) ? pass_now : pass_before;

  always_comb begin
    for (int i = 0; i < WIN_ROWS - 1; i++) begin
      new_row[i] = '0;
      for (int j = 0; j < LINES; j++) begin
        if (step3_pass.rows[i] && slot_distance(3'(j), step3_pass.slot) == 3'(i + 1)) begin
          new_row[i] = line_data[j][WORD_W-1:0];
        end
      end
    end
    new_row[WIN_ROWS-1] = step3_pass.rows[WIN_ROWS-1] ? step3_word : '0;
  end

  logic              shift_enable;
  logic              shift_clk;
  logic              tail_clear;
  logic [WORD_W-1:0] row_word [WIN_ROWS];

  assign shift_enable = step3_valid & step3.read;

  rrc_clock_gate u_gate_rows (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    tail_clear <= step3.row_start;
    for (int i = 0; i < WIN_ROWS; i++) begin
      row_word[i] <= new_row[i];
    end
  end

  // --------------------------------------------------------------------------
  // Reference bus register
  // --------------------------------------------------------------------------
  logic                 step3_last;
  logic                 issue_enable;
  logic                 issue_clk;
  logic [REF_WIN_W-1:0] window;
  logic [REF_VALID-1:0] payload;
  logic                 ref_valid;
  logic                 ref_first;
  logic                 ref_late;

  // The tail of a window is the last two columns of the word before it,
  // which the previous window carried. Every read of a window pass after
  // word 0 issues a window, and word 0 clears the tail.
  always_comb begin
    for (int i = 0; i < WIN_ROWS; i++) begin
      window[(i*WIN_COLS)*COV_W +: EDGE_W]       = tail_clear ? '0 :
        payload[(i*WIN_COLS + 2)*COV_W + WORD_W - EDGE_W +: EDGE_W];
      window[(i*WIN_COLS + 2)*COV_W +: WORD_W]   = row_word[i];
      window[(i*WIN_COLS + 10)*COV_W +: EDGE_W]  = step3_last ? '0 : new_row[i][EDGE_W-1:0];
    end
  end

  assign step3_last   = ~step3.read | step3.row_start;
  assign issue_enable = step3_valid & step3.issue;

  rrc_clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (issue_enable),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    payload <= {table_offset, table_gain, window};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
      ref_late  <= 1'b0;
    end else begin
      ref_valid <= issue_enable;
      ref_first <= issue_enable & step3.first;
      ref_late  <= issue_enable & step3.late;
    end
  end

  assign ref_bus = {ref_late, ref_first, ref_valid, payload};

endmodule

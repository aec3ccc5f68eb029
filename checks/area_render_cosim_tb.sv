// ============================================================================
// area_render_cosim_tb.sv : random co-simulation of renderer and reference input
// ============================================================================

module area_render_cosim_tb;
  import rrc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Renderer stimulus
  // --------------------------------------------------------------------------
  logic                record_valid;
  logic [63:0]         record_data;
  logic [1:0]          record_lanes;
  logic                record_last;
  logic [1:0]          buffer_release;
  logic                late_abort;
  logic                frame_take;
  logic                cov_read_enable;
  logic                cov_read_buffer;
  logic [7:0]          cov_read_address;

  // --------------------------------------------------------------------------
  // Reference input stimulus
  // --------------------------------------------------------------------------
  logic [63:0]         s_ref_tdata;
  logic                s_ref_tvalid;
  logic                s_ref_tlast;
  logic                s_ref_tready;
  logic                ref_record_ready;

  // --------------------------------------------------------------------------
  // Release 1.1 units
  // --------------------------------------------------------------------------
  logic                old_record_ready;
  logic [1:0]          old_buffer_full;
  logic                old_frame_valid;
  logic [HEIGHT_W-1:0] old_frame_height;
  logic [127:0]        old_cov_read_data;
  logic [3:0]          old_cov_read_written;

  logic                old_ref_ready_next;
  logic                old_ref_record_valid;
  logic [63:0]         old_ref_record_data;
  logic [1:0]          old_ref_record_lanes;
  logic                old_ref_record_last;
  logic [CFG_W-1:0]    old_cfg_bus;

  rrc_render_old u_old_render (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .record_valid (record_valid), .record_data (record_data), .record_lanes (record_lanes),
    .record_last (record_last), .record_ready (old_record_ready),
    .buffer_full (old_buffer_full), .buffer_release (buffer_release), .late_abort (late_abort),
    .frame_valid (old_frame_valid), .frame_height (old_frame_height), .frame_take (frame_take),
    .cov_read_enable (cov_read_enable), .cov_read_buffer (cov_read_buffer),
    .cov_read_address (cov_read_address), .cov_read_data (old_cov_read_data),
    .cov_read_written (old_cov_read_written)
  );

  rrc_ref_in_old u_old_ref_in (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .s_ref_tdata (s_ref_tdata), .s_ref_tvalid (s_ref_tvalid), .s_ref_tlast (s_ref_tlast),
    .ref_ready_next (old_ref_ready_next),
    .record_valid (old_ref_record_valid), .record_data (old_ref_record_data),
    .record_lanes (old_ref_record_lanes), .record_last (old_ref_record_last),
    .record_ready (ref_record_ready), .cfg_bus (old_cfg_bus)
  );

  // --------------------------------------------------------------------------
  // Units under check
  // --------------------------------------------------------------------------
  logic                new_record_ready;
  logic [1:0]          new_buffer_full;
  logic                new_frame_valid;
  logic [HEIGHT_W-1:0] new_frame_height;
  logic [127:0]        new_cov_read_data;
  logic [3:0]          new_cov_read_written;

  logic                new_ref_ready_next;
  logic                new_ref_record_valid;
  logic [63:0]         new_ref_record_data;
  logic [1:0]          new_ref_record_lanes;
  logic                new_ref_record_last;
  logic [CFG_W-1:0]    new_cfg_bus;

  rrc_render u_new_render (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .record_valid (record_valid), .record_data (record_data), .record_lanes (record_lanes),
    .record_last (record_last), .record_ready (new_record_ready),
    .buffer_full (new_buffer_full), .buffer_release (buffer_release), .late_abort (late_abort),
    .frame_valid (new_frame_valid), .frame_height (new_frame_height), .frame_take (frame_take),
    .cov_read_enable (cov_read_enable), .cov_read_buffer (cov_read_buffer),
    .cov_read_address (cov_read_address), .cov_read_data (new_cov_read_data),
    .cov_read_written (new_cov_read_written)
  );

  rrc_ref_in u_new_ref_in (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .s_ref_tdata (s_ref_tdata), .s_ref_tvalid (s_ref_tvalid), .s_ref_tlast (s_ref_tlast),
    .ref_ready_next (new_ref_ready_next),
    .record_valid (new_ref_record_valid), .record_data (new_ref_record_data),
    .record_lanes (new_ref_record_lanes), .record_last (new_ref_record_last),
    .record_ready (ref_record_ready), .cfg_bus (new_cfg_bus)
  );

  // Port ready register, as in the result output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ref_tready <= 1'b0;
    end else begin
      s_ref_tready <= old_ref_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Renderer state seen by the counts
  // --------------------------------------------------------------------------
  logic [3:0] queue_full;
  logic [3:0] head_busy;
  logic [3:0] span_merge;
  logic [3:0] word_merge;

  for (genvar s = 0; s < 4; s++) begin : g_probe
    assign queue_full[s] = u_old_render.g_engine[s].u_writes.count == 4'd8;
    assign head_busy[s]  = u_old_render.g_engine[s].u_engine.head_valid;
    assign span_merge[s] = u_old_render.g_engine[s].u_engine.union_takes &&
                           (u_old_render.g_engine[s].u_engine.extend_a ||
                            u_old_render.g_engine[s].u_engine.extend_b);
    assign word_merge[s] = u_old_render.g_engine[s].u_engine.word_advance &&
                           !u_old_render.g_engine[s].u_engine.word_a.slot_end &&
                           u_old_render.g_engine[s].u_engine.merge_a;
  end

  // --------------------------------------------------------------------------
  // Random renderer inputs
  // --------------------------------------------------------------------------
  // The run steps through four phases of 20000 cycles: short spans close
  // together, which merge, then few records, then short slots, then
  // frequent late aborts. The reader walks a full buffer in address order
  // with gaps and releases it after its last word, and now and then releases
  // a full buffer that it has not read. Its address step is redrawn every
  // phase, because a reader that reads every word holds back the engines
  // and keeps the write queues full.
  localparam int PHASE_CYCLES = 20000;
  localparam int PHASE_DENSE  = 0;
  localparam int PHASE_SPARSE = 1;
  localparam int PHASE_SHORT  = 2;
  localparam int PHASE_ABORT  = 3;

  int unsigned     cycles;
  int unsigned     seed;
  int unsigned     phase;
  int unsigned     stall;
  logic            record_taken;
  logic [QX_W-1:0] cursor [4];
  logic            reading;
  logic            read_buffer;
  logic            early_buffer;
  logic [8:0]      read_word;
  logic [8:0]      read_step;
  logic [1:0]      release_next;

  function automatic logic chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // Spans of a subrow mostly run forward from its cursor
  function automatic logic [31:0] render_lane(input logic dense);
    int unsigned     kind;
    logic [1:0]      subrow;
    logic [QX_W-1:0] first;
    logic [QX_W-1:0] last;
    kind   = $urandom % 100;
    subrow = 2'($urandom);
    if (kind < 75) begin
      if ($urandom % 8 == 0) cursor[subrow] = QX_W'($urandom % 512);
      first = cursor[subrow] + QX_W'($urandom % (dense ? 8 : 80));
      last  = first + QX_W'($urandom % (dense ? 6 : 70));
      if ($urandom % 50 == 0 || last < first) last = '1;
      cursor[subrow] = last + QX_W'($urandom % 3);
      return {REC_SPAN, subrow, 2'($urandom), first, last};
    end else if (kind < 85) begin
      return {REC_IDLE, 30'($urandom)};
    end else if (kind < 97) begin
      return {REC_FRAME, 18'($urandom), HEIGHT_W'($urandom % 20 == 0 ? 0 : 3 + $urandom % 6)};
    end
    return {REC_CONFIG, 30'($urandom)};
  endfunction

  // A record waits until it is taken. One blocked for 40 cycles is
  // withdrawn, because a configuration record held ahead of the rows that
  // would release it never leaves.
  task automatic drive_render();
    phase = (cycles / PHASE_CYCLES) % 4;
    if (cycles % PHASE_CYCLES == 0) begin
      read_step = chance(50) ? 9'd1 : 9'(1 << ($urandom % 6));
    end
    if (!record_valid || record_taken || stall > 40) begin
      stall        = 0;
      record_valid = chance(phase == PHASE_SPARSE ? 30 : 85);
      record_data  = {render_lane(phase == PHASE_DENSE), render_lane(phase == PHASE_DENSE)};
      record_lanes = chance(25) ? 2'($urandom) : 2'b11;
      record_last  = $urandom % (phase == PHASE_SHORT ? 2 : 6) == 0;
    end
    late_abort = $urandom % (phase == PHASE_ABORT ? 400 : 5000) == 0;
    frame_take = chance(25);

    // Reader
    buffer_release  = release_next;
    release_next    = '0;
    cov_read_enable = 1'b0;
    if (!reading && chance(12)) begin
      for (int b = 0; b < 2; b++) begin
        if (!reading && old_buffer_full[b] && !buffer_release[b]) begin
          reading     = 1'b1;
          read_buffer = 1'(b);
          read_word   = '0;
        end
      end
    end
    if (reading && chance(94)) begin
      cov_read_enable  = 1'b1;
      cov_read_buffer  = read_buffer;
      cov_read_address = read_word[7:0];
      read_word        = read_word + read_step;
      if (read_word > 9'd255) begin
        reading                   = 1'b0;
        release_next[read_buffer] = 1'b1;
      end
    end
    if (buffer_release == '0 && $urandom % 3000 == 0) begin
      early_buffer = 1'($urandom);
      if (!(reading && read_buffer == early_buffer)) begin
        buffer_release[early_buffer] = 1'b1;
      end
    end
    if (late_abort) begin
      reading      = 1'b0;
      release_next = '0;
    end
    if (!cov_read_enable && chance(25)) begin
      cov_read_buffer  = 1'($urandom);
      cov_read_address = 8'($urandom);
    end
  endtask

  // --------------------------------------------------------------------------
  // Random reference input
  // --------------------------------------------------------------------------
  // The port holds a beat until it is transferred. Valid and ready rates are
  // redrawn every 5000 cycles, so the skid buffer both fills and drains.
  int unsigned ref_valid_percent;
  int unsigned ref_ready_percent;
  logic        ref_transfer;

  function automatic logic [31:0] ref_lane();
    logic [31:0] lane;
    lane = $urandom;
    if ($urandom % 4 == 0) lane[31:30] = REC_CONFIG;
    if ($urandom % 3 == 0) lane[31:30] = REC_SPAN;
    return lane;
  endfunction

  task automatic drive_ref_in();
    if (cycles % 5000 == 0) begin
      ref_valid_percent = $urandom % 101;
      ref_ready_percent = $urandom % 101;
    end
    if (!s_ref_tvalid || ref_transfer) begin
      s_ref_tvalid = chance(ref_valid_percent);
      s_ref_tdata  = {ref_lane(), ref_lane()};
      s_ref_tlast  = chance(50);
    end
    ref_record_ready = chance(ref_ready_percent);
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  int unsigned render_errors;
  int unsigned ref_errors;

  task automatic compare(input string unit, inout int unsigned errors, input string name,
                         input logic [127:0] old_value, input logic [127:0] new_value);
    if (old_value !== new_value) begin
      errors++;
      if (errors <= 10) begin
        $display("area-render-cosim: cycle %0d %s %s differs: %h against %h",
                 cycles, unit, name, old_value, new_value);
      end
    end
  endtask

  // Counts of the states that the run must reach
  longint unsigned records;
  longint unsigned blocked;
  longint unsigned frames;
  longint unsigned releases;
  longint unsigned aborts;
  longint unsigned full_queues;
  longint unsigned span_merges;
  longint unsigned word_merges;
  longint unsigned written_reads;
  longint unsigned both_full;
  longint unsigned beats;
  longint unsigned port_stalls;
  longint unsigned skid_full;
  longint unsigned issues;
  longint unsigned issue_stalls;
  longint unsigned split_beats;
  logic            read_sampled;
  logic [1:0]      read_history = '0;
  logic [127:0]    data_mask;

  always @(negedge clk) begin
    if (rst_n) begin
      compare("renderer", render_errors, "record_ready",     128'(old_record_ready),     128'(new_record_ready));
      compare("renderer", render_errors, "buffer_full",      128'(old_buffer_full),      128'(new_buffer_full));
      compare("renderer", render_errors, "frame_valid",      128'(old_frame_valid),      128'(new_frame_valid));
      compare("renderer", render_errors, "frame_height",     128'(old_frame_height),     128'(new_frame_height));
      // Coverage data counts in a read's data cycle and for written words
      // alone, since a word that no span wrote is no longer read
      data_mask = read_history[1] ? {{32{old_cov_read_written[3]}}, {32{old_cov_read_written[2]}}, {32{old_cov_read_written[1]}}, {32{old_cov_read_written[0]}}} : '0;
      compare("renderer", render_errors, "cov_read_data",    old_cov_read_data & data_mask, new_cov_read_data & data_mask);
      read_history = {read_history[0], cov_read_enable};
      compare("renderer", render_errors, "cov_read_written", 128'(old_cov_read_written), 128'(new_cov_read_written));

      compare("reference input", ref_errors, "ref_ready_next", 128'(old_ref_ready_next),   128'(new_ref_ready_next));
      compare("reference input", ref_errors, "record_valid",   128'(old_ref_record_valid), 128'(new_ref_record_valid));
      compare("reference input", ref_errors, "record_data",    128'(old_ref_record_data),  128'(new_ref_record_data));
      compare("reference input", ref_errors, "record_lanes",   128'(old_ref_record_lanes), 128'(new_ref_record_lanes));
      compare("reference input", ref_errors, "record_last",    128'(old_ref_record_last),  128'(new_ref_record_last));
      compare("reference input", ref_errors, "cfg_bus",        128'(old_cfg_bus),          128'(new_cfg_bus));

      // Renderer counts
      record_taken   = record_valid && old_record_ready;
      stall          = record_valid && !old_record_ready ? stall + 1 : 0;
      records       += 64'(record_taken);
      blocked       += 64'(record_valid && !old_record_ready && !late_abort);
      frames        += 64'(record_taken && u_old_render.opens_frame);
      releases      += 64'($countones(u_old_render.release_now));
      aborts        += 64'(late_abort && head_busy != '0);
      full_queues   += 64'(queue_full != '0);
      span_merges   += 64'($countones(span_merge));
      word_merges   += 64'($countones(word_merge));
      written_reads += 64'(read_sampled && old_cov_read_written != '0);
      both_full     += 64'(old_buffer_full == 2'b11);
      read_sampled   = cov_read_enable;

      // Reference input counts
      ref_transfer  = s_ref_tvalid && s_ref_tready;
      beats        += 64'(ref_transfer);
      port_stalls  += 64'(s_ref_tvalid && !s_ref_tready);
      skid_full    += 64'(u_old_ref_in.skid_count == 3'd5);
      issues       += 64'(old_ref_record_valid && ref_record_ready);
      issue_stalls += 64'(old_ref_record_valid && !ref_record_ready);
      split_beats  += 64'(u_old_ref_in.issue_load && u_old_ref_in.split_beat && !u_old_ref_in.second_half);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int unsigned limit;
    logic        reached;
    if (!$value$plusargs("cycles=%d", limit)) limit = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    render_errors    = 0;
    ref_errors       = 0;
    records          = 0;
    blocked          = 0;
    frames           = 0;
    releases         = 0;
    aborts           = 0;
    full_queues      = 0;
    span_merges      = 0;
    word_merges      = 0;
    written_reads    = 0;
    both_full        = 0;
    beats            = 0;
    port_stalls      = 0;
    skid_full        = 0;
    issues           = 0;
    issue_stalls     = 0;
    split_beats      = 0;
    stall            = 0;
    record_taken     = 1'b0;
    ref_transfer     = 1'b0;
    read_sampled     = 1'b0;
    reading          = 1'b0;
    read_buffer      = 1'b0;
    read_word        = '0;
    read_step        = 9'd1;
    release_next     = '0;
    record_valid     = 1'b0;
    s_ref_tvalid     = 1'b0;
    cov_read_buffer  = 1'b0;
    cov_read_address = '0;
    for (int s = 0; s < 4; s++) cursor[s] = '0;

    rst_n  = 1'b0;
    cycles = 0;
    drive_render();
    drive_ref_in();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycles = 0; cycles < limit; cycles++) begin
      @(posedge clk);
      #1;
      drive_render();
      drive_ref_in();
    end

    $display("area-render-cosim: seed %0d renderer, %0d records, %0d blocked, %0d frames, %0d rows released, %0d both buffers full",
             seed, records, blocked, frames, releases, both_full);
    $display("area-render-cosim: seed %0d renderer, %0d write queue full, %0d span merges, %0d word merges, %0d late aborts with writes held, %0d written-flag reads",
             seed, full_queues, span_merges, word_merges, aborts, written_reads);
    $display("area-render-cosim: seed %0d reference input, %0d beats, %0d ready low, %0d skid full, %0d records, %0d record waits, %0d split beats",
             seed, beats, port_stalls, skid_full, issues, issue_stalls, split_beats);

    reached = records > 0 && blocked > 0 && frames > 0 && releases > 0 && full_queues > 0 &&
              span_merges > 0 && word_merges > 0 && aborts > 0 && written_reads > 0 &&
              beats > 0 && port_stalls > 0 && skid_full > 0 && issue_stalls > 0 && split_beats > 0;
    if (render_errors == 0 && ref_errors == 0 && reached) begin
      $display("area-render-cosim: PASS seed %0d, %0d cycles", seed, limit);
    end else if (reached) begin
      $display("area-render-cosim: FAIL seed %0d, %0d cycles, %0d renderer and %0d reference input differences",
               seed, limit, render_errors, ref_errors);
    end else begin
      $display("area-render-cosim: FAIL seed %0d, %0d cycles, %0d renderer and %0d reference input differences, a count is zero",
               seed, limit, render_errors, ref_errors);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Coverage memory model
// ----------------------------------------------------------------------------
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
  input  logic        A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT
);
  logic [31:0] memory [256];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= A_DIN;
    if (A_MEN && A_REN) A_DOUT <= memory[A_ADDR];
  end
endmodule

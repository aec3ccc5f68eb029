// ============================================================================
// rrc_tb.sv : Boirota-RRC self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module rrc_tb;

  // ---------------------------------------------------------------------------
  // Case memories
  // ---------------------------------------------------------------------------
  localparam int REF_DEPTH   = 65536;
  localparam int ROW_DEPTH   = 256;
  localparam int CAM_DEPTH   = 65536;
  localparam int RES_DEPTH   = 65536;
  localparam int RESET_DEPTH = 64;
  localparam int QUEUE_DEPTH = 64;
  localparam int ROW_BEATS   = 256;
  localparam int DRAIN       = 64;

  // Reference beat: data 63:0, last 64, gated 65, gate offset 95:80, gate row 111:96, idle cycles 127:112
  logic [127:0] ref_mem   [REF_DEPTH];

  // Camera row: result index 31:0, gap 47:32, anchor beat 63:48, anchor delay 79:64,
  // accepted 80, frame start 81, anchored 82, frame row 95:84, beats 104:96
  logic [127:0] row_mem   [ROW_DEPTH];

  // Camera beat: eight 10-bit pixels, s_cam_tlast 80 and s_cam_tuser 81 in a
  // case that sets its own
  logic [81:0]  cam_mem   [CAM_DEPTH];

  // Result: data 103:0, last 104, user 106:105, data checked 107
  logic [111:0] res_mem   [RES_DEPTH];

  // Reset: camera row 15:0, beat 31:16, length 47:32, resume beat 63:48, resume 64, delay 79:72
  logic [79:0]  reset_mem [RESET_DEPTH];

  // Counts: reference beats, camera rows, results, resets, watchdog cycles,
  // then bit 0 set when the camera beats carry their own s_cam_tlast and
  // bit 1 set when they carry their own s_cam_tuser
  logic [31:0]  meta_mem  [8];

  int ref_count;
  int row_count;
  int res_count;
  int reset_count;
  int watchdog;
  logic own_lasts;
  logic own_users;

  // ---------------------------------------------------------------------------
  // Clock and plusargs
  // ---------------------------------------------------------------------------
  real   period_ns;
  string test_name;
  int    expected_latency;
  int    max_errors;
  logic  verbose;
  logic  run_to_end;
  logic  clk_px;
  string later_cases;
  logic  case_chained;

  initial begin
    period_ns = 6.45;
    test_name = "workload";
    expected_latency = 10;
    max_errors = 20;
    verbose = $test$plusargs("verbose");
    run_to_end = $test$plusargs("run_to_end");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("latency=%d", expected_latency));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    later_cases = "";
    case_chained = 1'b0;
    void'($value$plusargs("then=%s", later_cases));
    load_case();
    clk_px = 1'b0;
    forever #(period_ns / 2.0) clk_px = ~clk_px;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic          rst_n;
  logic [79:0]   s_cam_tdata;
  logic          s_cam_tvalid;
  logic          s_cam_tlast;
  logic          s_cam_tuser;
  logic [63:0]   s_ref_tdata;
  logic          s_ref_tvalid;
  logic          s_ref_tlast;
  logic          s_ref_tready;
  logic [7:0]    scan_out;
  logic [103:0]  m_res_tdata;
  logic          m_res_tvalid;
  logic          m_res_tlast;
  logic [1:0]    m_res_tuser;

  rrc_top dut (
    .clk_px       (clk_px),
    .rst_n        (rst_n),
    .s_cam_tdata  (s_cam_tdata),
    .s_cam_tvalid (s_cam_tvalid),
    .s_cam_tlast  (s_cam_tlast),
    .s_cam_tuser  (s_cam_tuser),
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tlast  (s_ref_tlast),
    .s_ref_tready (s_ref_tready),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tuser  (m_res_tuser)
  );

  // Outputs are sampled at the falling edge, so that no read races a rising-edge update
  logic          ready_seen;
  logic [103:0]  result_data_seen;
  logic          result_valid_seen;
  logic          result_last_seen;
  logic [1:0]    result_user_seen;
  logic          reset_seen;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int   cycle;
  int   errors;

  // Reset
  logic reset_level;
  logic power_on_done;
  int   reset_left;
  int   reset_next;
  int   reset_due;
  int   reset_due_length;
  int   release_cycle;
  logic resume_pending;

  // Reference sender
  int   ref_index;
  logic ref_valid;
  int   last_transfer;
  int   offer_edge;
  int   accept_cycle [REF_DEPTH];

  // Camera driver
  int   row_start [ROW_DEPTH];
  int   known_rows;
  int   cam_row;
  int   cam_beat;
  logic cam_valid;
  logic camera_dropping;

  // Results in flight
  int   queue_cycle [QUEUE_DEPTH];
  int   queue_index [QUEUE_DEPTH];
  int   queue_row   [QUEUE_DEPTH];
  int   queue_beat  [QUEUE_DEPTH];
  int   queue_head;
  int   queue_size;
  int   pushed;
  int   flushed;
  int   checked;

  // Figures
  int   latency_seen;
  int   latency_max;
  logic in_row;
  int   row_first_cycle;
  int   row_cycles_max;
  int   last_result_cycle;
  int   sustained;
  int   sustained_max;
  real  first_result_time;
  real  last_result_time;
  int   drain_left;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic row_accepted(int row);
    return row_mem[row][80];
  endfunction

  function automatic logic row_tuser(int row);
    return row_mem[row][81];
  endfunction

  function automatic int row_beats(int row);
    return int'(row_mem[row][104:96]);
  endfunction

  function automatic string row_name(int row, int beat);
    return $sformatf("row %0d (frame row %0d) beat %0d", row, int'(row_mem[row][95:84]), beat);
  endfunction

  function automatic int signed_diff(logic [10:0] value);
    return int'($signed(value));
  endfunction

  // Start cycle of a camera row, once the row before it and its anchor are known
  function automatic logic try_schedule(int row);
    int start;
    int anchor;
    int delay;
    if (row == 0) begin
      if (release_cycle < 0) return 1'b0;
      start = release_cycle + 1 + int'(row_mem[row][47:32]);
    end else begin
      start = row_start[row - 1] + row_beats(row - 1) + int'(row_mem[row][47:32]);
    end
    if (row_mem[row][82]) begin
      anchor = int'(row_mem[row][63:48]);
      delay = int'(row_mem[row][79:64]);
      if (accept_cycle[anchor] < 0) return 1'b0;
      if (accept_cycle[anchor] + delay > start) start = accept_cycle[anchor] + delay;
    end
    if (start < cycle + 1) start = cycle + 1;
    row_start[row] = start;
    return 1'b1;
  endfunction

  // A reference beat may be offered for the next edge
  function automatic logic ref_ready_to_send(int index);
    logic [127:0] entry;
    int gate_row;
    int gate_offset;
    entry = ref_mem[index];
    if (cycle + 1 < last_transfer + 1 + int'(entry[127:112])) return 1'b0;
    if (entry[65]) begin
      gate_row = int'(entry[111:96]);
      gate_offset = int'($signed(entry[95:80]));
      if (gate_row >= known_rows) return 1'b0;
      if (cycle + 1 < row_start[gate_row] + gate_offset) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_result();
    logic [111:0] expected;
    logic [12:0]  want;
    logic [12:0]  got;
    int latency;
    int row;
    int beat;

    if (queue_size == 0) begin
      fail("result with no camera beat outstanding");
      return;
    end
    row = queue_row[queue_head];
    beat = queue_beat[queue_head];
    latency = cycle - queue_cycle[queue_head];
    expected = res_mem[queue_index[queue_head]];
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_size--;
    checked++;

    // Latency, from the sampling edge of the camera beat to the edge after its result
    if (latency > latency_max) latency_max = latency;
    if (latency_seen < 0) latency_seen = latency;
    if (latency != latency_seen)
      fail($sformatf("%s latency %0d cycles, earlier beats %0d", row_name(row, beat), latency, latency_seen));
    if (latency != expected_latency)
      fail($sformatf("%s latency %0d cycles, expected %0d", row_name(row, beat), latency, expected_latency));

    // Side band
    if (result_last_seen !== expected[104])
      fail($sformatf("%s m_res_tlast %b expected %b", row_name(row, beat), result_last_seen, expected[104]));
    if (result_user_seen !== expected[106:105])
      fail($sformatf("%s m_res_tuser %b expected %b", row_name(row, beat), result_user_seen, expected[106:105]));

    // Pixels
    if (expected[107]) begin
      for (int lane = 0; lane < 8; lane++) begin
        want = expected[13 * lane +: 13];
        got = result_data_seen[13 * lane +: 13];
        if (got !== want)
          fail($sformatf("%s pixel %0d expected diff %0d bright %b dark %b, got diff %0d bright %b dark %b",
                         row_name(row, beat), 8 * beat + lane, signed_diff(want[10:0]), want[11], want[12],
                         signed_diff(got[10:0]), got[11], got[12]));
      end
    end

    // Row figures
    if (checked == 1) first_result_time = $realtime;
    last_result_time = $realtime;
    if (!in_row) begin
      if (row_first_cycle >= 0 && cycle - row_first_cycle > row_cycles_max)
        row_cycles_max = cycle - row_first_cycle;
      if (row_first_cycle >= 0 && last_result_cycle == cycle - 1)
        sustained++;
      else
        sustained = 1;
      if (sustained > sustained_max) sustained_max = sustained;
      row_first_cycle = cycle;
    end
    // A case with its own s_cam_tlast ends its rows by the beat count
    in_row = own_lasts ? (beat != row_beats(row) - 1) : !result_last_seen;
    last_result_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load_case();
    string folder;
    string prefix;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    prefix = {folder, "/", test_name};
    // A case of a later name must not run on the counts of the one before
    foreach (meta_mem[index]) meta_mem[index] = '0;
    $readmemh({prefix, "_meta.hex"}, meta_mem);
    $readmemh({prefix, "_ref.hex"}, ref_mem);
    $readmemh({prefix, "_row.hex"}, row_mem);
    $readmemh({prefix, "_cam.hex"}, cam_mem);
    $readmemh({prefix, "_res.hex"}, res_mem);
    $readmemh({prefix, "_rst.hex"}, reset_mem);
    ref_count = int'(meta_mem[0]);
    row_count = int'(meta_mem[1]);
    res_count = int'(meta_mem[2]);
    reset_count = int'(meta_mem[3]);
    watchdog = int'(meta_mem[4]);
    own_lasts = meta_mem[5][0];
    own_users = meta_mem[5][1];
    for (int row = 0; row < row_count && row < ROW_DEPTH; row++) begin
      if (row_beats(row) < 1 || row_beats(row) > ROW_BEATS) begin
        $display("BENCH FAIL case %s camera row %0d has %0d beats", test_name, row, row_beats(row));
        $finish;
      end
    end
    if (ref_count > REF_DEPTH || row_count > ROW_DEPTH || res_count > RES_DEPTH
        || reset_count > RESET_DEPTH || row_count * ROW_BEATS > CAM_DEPTH || watchdog <= 0) begin
      $display("BENCH FAIL case %s does not fit the bench memories", test_name);
      $finish;
    end
    $display("test %s: %0d reference beats, %0d camera rows, %0d results, %0d resets, period %0.3f ns",
             test_name, ref_count, row_count, res_count, reset_count, period_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Output sampling and reset drive at the falling edge
  // ---------------------------------------------------------------------------
  // A falling edge at the start resets the synchronizer from any state
  initial begin
    rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
  end

  always @(negedge clk_px) begin
    ready_seen = s_ref_tready;
    result_data_seen = m_res_tdata;
    result_valid_seen = m_res_tvalid;
    result_last_seen = m_res_tlast;
    result_user_seen = m_res_tuser;
    reset_seen = rst_n;
    rst_n <= reset_level;
  end

  // ---------------------------------------------------------------------------
  // Stimulus and checks at the rising edge
  // ---------------------------------------------------------------------------
  task automatic clear_state();
    cycle = 0;
    errors = 0;
    reset_level = 1'b0;
    power_on_done = 1'b0;
    reset_left = 8;
    reset_next = 0;
    reset_due = -1;
    reset_due_length = 0;
    release_cycle = -1;
    resume_pending = 1'b0;
    ref_index = 0;
    ref_valid = 1'b0;
    last_transfer = 0;
    offer_edge = 0;
    known_rows = 0;
    cam_row = 0;
    cam_beat = 0;
    cam_valid = 1'b0;
    camera_dropping = 1'b1;
    queue_head = 0;
    queue_size = 0;
    pushed = 0;
    flushed = 0;
    checked = 0;
    latency_seen = -1;
    latency_max = 0;
    in_row = 1'b0;
    row_first_cycle = -1;
    row_cycles_max = 0;
    last_result_cycle = -2;
    sustained = 0;
    sustained_max = 0;
    first_result_time = 0.0;
    last_result_time = 0.0;
    drain_left = DRAIN;
    ready_seen = 1'b0;
    result_valid_seen = 1'b0;
    reset_seen = 1'b0;
    for (int index = 0; index < REF_DEPTH; index++) accept_cycle[index] = -1;
    for (int row = 0; row < ROW_DEPTH; row++) row_start[row] = -1;
    s_cam_tdata = '0;
    s_cam_tvalid = 1'b0;
    s_cam_tlast = 1'b0;
    s_cam_tuser = 1'b0;
    s_ref_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
  endtask

  initial clear_state();

  // A later case of the run starts from a power-on reset of its own, with
  // the bench cleared. It returns 0 when no case is left.
  function automatic logic next_case();
    int comma;
    if (later_cases == "") return 1'b0;
    comma = 0;
    while (comma < later_cases.len() && later_cases[comma] != ",") comma++;
    test_name = later_cases.substr(0, comma - 1);
    later_cases = later_cases.substr(comma + 1, later_cases.len() - 1);
    return 1'b1;
  endfunction

  always @(posedge clk_px) begin
    logic [127:0] entry;
    logic [79:0]  reset_entry;
    int slot;

    cycle++;

    // Power-on reset is pulsed twice. The second pulse starts with the
    // synchronized reset high, so that every register, clock-gated ones
    // too, sees its falling edge from any start state.
    if (!power_on_done) begin
      if (cycle == 4) reset_level = 1'b1;
      if (cycle == 8) begin
        reset_level = 1'b0;
        reset_left = 8;
        power_on_done = 1'b1;
      end
    end

    // Ports held quiet during reset
    if (!reset_seen && power_on_done && cycle > 9) begin
      if (ready_seen !== 1'b0) fail("s_ref_tready not low during reset");
      if (result_valid_seen !== 1'b0) fail("m_res_tvalid not low during reset");
    end

    // Reset sequencing, results in flight are lost
    if (!rst_n && power_on_done) begin
      flushed += queue_size;
      queue_size = 0;
      in_row = 1'b0;
      row_first_cycle = -1;
      camera_dropping = 1'b1;
      if (reset_left > 0) reset_left--;
      if (reset_left == 0) reset_level = 1'b1;
      if (reset_next > 0) resume_pending = 1'b1;
    end else if (release_cycle < 0 && power_on_done) begin
      release_cycle = cycle;
    end

    // Sender jumps to the resume beat at the first edge after a release
    if (rst_n && resume_pending) begin
      resume_pending = 1'b0;
      reset_entry = reset_mem[reset_next - 1];
      if (reset_entry[64]) begin
        ref_index = int'(reset_entry[63:48]);
        ref_valid = 1'b0;
      end
    end

    // Results
    if (rst_n && power_on_done) begin
      if (result_valid_seen === 1'b1) begin
        check_result();
      end else begin
        if (result_valid_seen !== 1'b0) fail("m_res_tvalid unknown");
        if (in_row) begin
          fail("m_res_tvalid low inside an output row");
          in_row = 1'b0;
        end
      end
      if (ready_seen !== 1'b0 && ready_seen !== 1'b1) fail("s_ref_tready unknown");
    end

    // Reference beat taken at this edge
    if (ref_valid && ready_seen === 1'b1 && rst_n && power_on_done) begin
      if (verbose && (ref_index == 0 || ref_mem[ref_index - 1][64] || ref_mem[ref_index][64]
                      || cycle > offer_edge))
        $display("cycle %0d: reference beat %0d taken%s, offered %0d cycles earlier", cycle, ref_index,
                 ref_mem[ref_index][64] ? " at the end of its row slot" : "", cycle - offer_edge);
      accept_cycle[ref_index] = cycle;
      last_transfer = cycle;
      ref_index++;
      ref_valid = 1'b0;
    end

    // Camera beat sampled at this edge
    if (cam_valid) begin
      if (rst_n) begin
        if (cam_beat == 0 && row_tuser(cam_row))
          camera_dropping = !row_accepted(cam_row);
        if (row_accepted(cam_row) && !camera_dropping) begin
          if (queue_size == QUEUE_DEPTH) begin
            fail("more than 64 results outstanding");
          end else begin
            slot = (queue_head + queue_size) % QUEUE_DEPTH;
            queue_cycle[slot] = cycle;
            queue_index[slot] = int'(row_mem[cam_row][31:0]) + cam_beat;
            queue_row[slot] = cam_row;
            queue_beat[slot] = cam_beat;
            queue_size++;
            pushed++;
          end
        end
      end
      if (reset_next < reset_count) begin
        reset_entry = reset_mem[reset_next];
        if (cam_row == int'(reset_entry[15:0]) && cam_beat == int'(reset_entry[31:16])) begin
          reset_due = cycle + int'(reset_entry[79:72]);
          reset_due_length = int'(reset_entry[47:32]);
          reset_next++;
          $display("cycle %0d: reset at cycle %0d, after camera row %0d beat %0d, for %0d cycles", cycle,
                   reset_due, cam_row, cam_beat, reset_due_length);
        end
      end
      cam_beat++;
      if (cam_beat == row_beats(cam_row)) begin
        cam_beat = 0;
        cam_row++;
        cam_valid = 1'b0;
      end
    end

    // Reset asserted at its due edge
    if (reset_due >= 0 && cycle >= reset_due) begin
      reset_level = 1'b0;
      reset_left = reset_due_length;
      reset_due = -1;
    end

    // Camera schedule, beats run back to back within a row
    while (known_rows < row_count && try_schedule(known_rows)) known_rows++;
    if (!cam_valid && cam_row < known_rows && row_start[cam_row] == cycle + 1) begin
      cam_valid = 1'b1;
      if (verbose) $display("cycle %0d: camera row %0d starts", cycle + 1, cam_row);
    end
    if (cam_valid) begin
      s_cam_tvalid <= 1'b1;
      s_cam_tdata <= cam_mem[cam_row * ROW_BEATS + cam_beat][79:0];
      s_cam_tlast <= own_lasts ? cam_mem[cam_row * ROW_BEATS + cam_beat][80] : (cam_beat == row_beats(cam_row) - 1);
      s_cam_tuser <= own_users ? cam_mem[cam_row * ROW_BEATS + cam_beat][81] : (cam_beat == 0) && row_tuser(cam_row);
    end else begin
      s_cam_tvalid <= 1'b0;
      s_cam_tdata <= {8{10'h2a5}} ^ {48'd0, cycle};
      s_cam_tlast <= cycle[0];
      s_cam_tuser <= cycle[1];
    end

    // Reference sender, held valid during reset to show that no beat is taken
    if (!ref_valid && ref_index < ref_count && power_on_done) begin
      if (!rst_n || !reset_level)
        ref_valid = 1'b1;
      else
        ref_valid = ref_ready_to_send(ref_index);
      offer_edge = cycle + 1;
    end
    if (ref_valid) begin
      entry = ref_mem[ref_index];
      s_ref_tvalid <= 1'b1;
      s_ref_tdata <= entry[63:0];
      s_ref_tlast <= entry[64];
    end else begin
      s_ref_tvalid <= 1'b0;
      s_ref_tdata <= {2{32'h9e37_79b9 ^ cycle}};
      s_ref_tlast <= cycle[0];
    end

    // End of run
    if (rst_n && cam_row >= row_count && !cam_valid && ref_index >= ref_count && queue_size == 0) begin
      drain_left--;
      if (drain_left == 0) begin
        if (pushed - flushed != checked)
          fail($sformatf("%0d results expected, %0d received", pushed - flushed, checked));
        if (checked == 0) fail("no result received");
        $display("%0d results checked in %0d cycles, %0d lost to reset", checked, cycle, flushed);
        if (!case_chained) begin
          $display("FIGURE cycles %0d", cycle);
          $display("FIGURE first_result_ns %0d", int'(first_result_time));
          $display("FIGURE last_result_ns %0d", int'(last_result_time));
          $display("FIGURE row_cycles %0d", row_cycles_max);
          $display("FIGURE sustained_rows %0d", sustained_max);
          $display("FIGURE latency_cycles %0d", latency_max);
        end
        if (errors == 0 && next_case()) begin
          case_chained = 1'b1;
          load_case();
          clear_state();
        end else begin
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL %0d errors", errors);
          $finish;
        end
      end
    end

    // Error limit. With +run_to_end the run counts every error and prints
    // only the first of them.
    if (errors >= max_errors && !run_to_end) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // Watchdog
    if (cycle > watchdog) begin
      $display("watchdog: reference beat %0d of %0d, camera row %0d of %0d, %0d results outstanding",
               ref_index, ref_count, cam_row, row_count, queue_size);
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end
  end

endmodule

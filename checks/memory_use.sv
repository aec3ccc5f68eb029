// ============================================================================
// memory_use.sv : SRAM enables, accesses and used reads of a run
// ============================================================================

// Every access is taken from the macro pins at the falling edge before the
// rising edge that samples it. A read counts as used by the rule of its
// group, with the reference bus and the fit bus as the only other inputs.
module memory_use;
  import rrc_pkg::*;

  // Macro numbers: coverage 0 to 7 (buffer * 4 + subrow), line buffers 8 to
  // 12, fit sums x, y, xx, xy 13 to 16, gain table 17
  localparam int MACROS   = 18;
  localparam int COVERAGE = 0;
  localparam int LINE     = 8;
  localparam int FIT      = 13;
  localparam int TABLE    = 17;
  localparam int LINES    = FIT - LINE;

  // A line-buffer or gain-table read sampled at edge n has its window on the
  // reference bus from edge n + 2, three falling edges after its pins are seen
  localparam int WAIT_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  logic [MACROS-1:0] a_enable;
  logic [MACROS-1:0] a_read;
  logic [MACROS-1:0] a_write;
  logic [MACROS-1:0] b_enable;
  logic [MACROS-1:0] b_read;
  logic [MACROS-1:0] b_write;
  logic [7:0]        read_address  [MACROS];
  logic [7:0]        write_address [MACROS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_subrow
      localparam int M = COVERAGE + 4 * b + s;
      assign a_enable[M]      = rrc_tb.dut.u_render.g_buffer[b].g_subrow[s].u_sram.u_macro.A_MEN;
      assign a_read[M]        = rrc_tb.dut.u_render.g_buffer[b].g_subrow[s].u_sram.u_macro.A_REN;
      assign a_write[M]       = rrc_tb.dut.u_render.g_buffer[b].g_subrow[s].u_sram.u_macro.A_WEN;
      assign read_address[M]  = rrc_tb.dut.u_render.g_buffer[b].g_subrow[s].u_sram.u_macro.A_ADDR;
      assign write_address[M] = rrc_tb.dut.u_render.g_buffer[b].g_subrow[s].u_sram.u_macro.A_ADDR;
    end
  end

  assign a_enable[LINE + 0] = rrc_tb.dut.u_window.u_line0.u_macro.A_MEN;
  assign a_enable[LINE + 1] = rrc_tb.dut.u_window.u_line1.u_macro.A_MEN;
  assign a_enable[LINE + 2] = rrc_tb.dut.u_window.u_line2.u_macro.A_MEN;
  assign a_enable[LINE + 3] = rrc_tb.dut.u_window.u_line3.u_macro.A_MEN;
  assign a_enable[LINE + 4] = rrc_tb.dut.u_window.u_line4.u_macro.A_MEN;
  assign a_read[LINE + 0]   = rrc_tb.dut.u_window.u_line0.u_macro.A_REN;
  assign a_read[LINE + 1]   = rrc_tb.dut.u_window.u_line1.u_macro.A_REN;
  assign a_read[LINE + 2]   = rrc_tb.dut.u_window.u_line2.u_macro.A_REN;
  assign a_read[LINE + 3]   = rrc_tb.dut.u_window.u_line3.u_macro.A_REN;
  assign a_read[LINE + 4]   = rrc_tb.dut.u_window.u_line4.u_macro.A_REN;
  assign a_write[LINE + 0]  = rrc_tb.dut.u_window.u_line0.u_macro.A_WEN;
  assign a_write[LINE + 1]  = rrc_tb.dut.u_window.u_line1.u_macro.A_WEN;
  assign a_write[LINE + 2]  = rrc_tb.dut.u_window.u_line2.u_macro.A_WEN;
  assign a_write[LINE + 3]  = rrc_tb.dut.u_window.u_line3.u_macro.A_WEN;
  assign a_write[LINE + 4]  = rrc_tb.dut.u_window.u_line4.u_macro.A_WEN;
  assign read_address[LINE + 0] = rrc_tb.dut.u_window.u_line0.u_macro.A_ADDR;
  assign read_address[LINE + 1] = rrc_tb.dut.u_window.u_line1.u_macro.A_ADDR;
  assign read_address[LINE + 2] = rrc_tb.dut.u_window.u_line2.u_macro.A_ADDR;
  assign read_address[LINE + 3] = rrc_tb.dut.u_window.u_line3.u_macro.A_ADDR;
  assign read_address[LINE + 4] = rrc_tb.dut.u_window.u_line4.u_macro.A_ADDR;

  assign a_enable[FIT + 0] = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.A_MEN;
  assign a_enable[FIT + 1] = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.A_MEN;
  assign a_enable[FIT + 2] = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.A_MEN;
  assign a_enable[FIT + 3] = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.A_MEN;
  assign a_read[FIT + 0]   = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.A_REN;
  assign a_read[FIT + 1]   = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.A_REN;
  assign a_read[FIT + 2]   = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.A_REN;
  assign a_read[FIT + 3]   = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.A_REN;
  assign a_write[FIT + 0]  = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.A_WEN;
  assign a_write[FIT + 1]  = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.A_WEN;
  assign a_write[FIT + 2]  = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.A_WEN;
  assign a_write[FIT + 3]  = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.A_WEN;
  assign b_enable[FIT + 0] = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.B_MEN;
  assign b_enable[FIT + 1] = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.B_MEN;
  assign b_enable[FIT + 2] = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.B_MEN;
  assign b_enable[FIT + 3] = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.B_MEN;
  assign b_read[FIT + 0]   = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.B_REN;
  assign b_read[FIT + 1]   = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.B_REN;
  assign b_read[FIT + 2]   = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.B_REN;
  assign b_read[FIT + 3]   = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.B_REN;
  assign b_write[FIT + 0]  = rrc_tb.dut.u_fit_sums.u_sram_x.u_macro.B_WEN;
  assign b_write[FIT + 1]  = rrc_tb.dut.u_fit_sums.u_sram_y.u_macro.B_WEN;
  assign b_write[FIT + 2]  = rrc_tb.dut.u_fit_sums.u_sram_xx.u_macro.B_WEN;
  assign b_write[FIT + 3]  = rrc_tb.dut.u_fit_sums.u_sram_xy.u_macro.B_WEN;

  assign a_enable[TABLE]      = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.A_MEN;
  assign a_read[TABLE]        = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.A_REN;
  assign a_write[TABLE]       = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.A_WEN;
  assign b_enable[TABLE]      = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.B_MEN;
  assign b_read[TABLE]        = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.B_REN;
  assign b_write[TABLE]       = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.B_WEN;
  assign read_address[TABLE]  = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.B_ADDR;
  assign write_address[TABLE] = rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.A_ADDR;

  // Single-port macros have no port B
  for (genvar m = 0; m < FIT; m++) begin : g_single
    assign b_enable[m] = 1'b0;
    assign b_read[m]   = 1'b0;
    assign b_write[m]  = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Counts, for all cycles (0) and for the sustained rows (1)
  // ---------------------------------------------------------------------------
  int cycles        [2];
  int enabled_a     [2][MACROS];
  int enabled_b     [2][MACROS];
  int reads         [2][MACROS];
  int writes        [2][MACROS];
  int used          [2][MACROS];
  int windows       [2];
  int beats         [2];
  int table_initial [2];
  int mismatches;

  // Written-word flags of each coverage macro
  logic [255:0] written [COVERAGE:LINE-1];
  logic [1:0]   full_before;

  // Line-buffer and gain-table reads waiting for their window, youngest first
  typedef struct packed {
    logic       valid;
    logic       sustained;
    logic [7:0] address;
  } access_t;

  access_t line_wait   [WAIT_DEPTH][LINES];
  access_t word_zero   [LINES];
  access_t table_read  [WAIT_DEPTH];
  access_t table_write [WAIT_DEPTH];

  // Per-region initial flags of the gain table, replayed at the window
  logic [REGIONS-1:0] initial_flag;

  // Beat on the fit bus one cycle before its read
  logic fit_beat;
  logic fit_first_row;
  int   fit_position;

  initial begin
    for (int w = 0; w < 2; w++) begin
      cycles[w] = 0;
      windows[w] = 0;
      beats[w] = 0;
      table_initial[w] = 0;
      for (int m = 0; m < MACROS; m++) begin
        enabled_a[w][m] = 0;
        enabled_b[w][m] = 0;
        reads[w][m] = 0;
        writes[w][m] = 0;
        used[w][m] = 0;
      end
    end
    mismatches = 0;
    clear_state();
  end

  function automatic void clear_state();
    for (int m = COVERAGE; m < LINE; m++) written[m] = '0;
    full_before = '0;
    for (int d = 0; d < WAIT_DEPTH; d++) begin
      for (int j = 0; j < LINES; j++) line_wait[d][j] = '0;
      table_read[d] = '0;
      table_write[d] = '0;
    end
    for (int j = 0; j < LINES; j++) word_zero[j] = '0;
    initial_flag = '1;
    fit_beat = 1'b0;
    fit_first_row = 1'b1;
    fit_position = 0;
  endfunction

  function automatic void count_used(input logic sustained, input int macro);
    used[0][macro]++;
    if (sustained) used[1][macro]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  always @(negedge rrc_tb.clk_px) begin
    logic sustained;
    logic window;
    logic first_window;
    logic [1:0] full;

    // The bench counts a result row as sustained when it follows the row
    // before it without a gap
    sustained = rrc_tb.sustained >= 2 && rrc_tb.last_result_cycle == rrc_tb.cycle;
    window = rrc_tb.dut.ref_bus[REF_VALID] === 1'b1;
    first_window = window && rrc_tb.dut.ref_bus[REF_FIRST] === 1'b1;

    cycles[0]++;
    if (sustained) cycles[1]++;
    if (window) begin
      windows[0]++;
      if (sustained) windows[1]++;
    end
    if (rrc_tb.dut.camera_accept === 1'b1) begin
      beats[0]++;
      if (sustained) beats[1]++;
    end

    // Enables, reads and writes
    for (int m = 0; m < MACROS; m++) begin
      logic a_on;
      logic b_on;
      a_on = a_enable[m] === 1'b1;
      b_on = b_enable[m] === 1'b1;
      for (int w = 0; w < 2; w++) begin
        if (w == 1 && !sustained) continue;
        if (a_on) enabled_a[w][m]++;
        if (b_on) enabled_b[w][m]++;
        if (a_on && a_read[m] === 1'b1) reads[w][m]++;
        if (b_on && b_read[m] === 1'b1) reads[w][m]++;
        if (a_on && a_write[m] === 1'b1) writes[w][m]++;
        if (b_on && b_write[m] === 1'b1) writes[w][m]++;
      end
    end

    if (rrc_tb.dut.reset_n !== 1'b1) begin
      clear_state();
    end else begin

      // Coverage, used when a span wrote the word since the buffer was last
      // cleared. The release edge clears the flags before the next slot's
      // first write, and a late abort clears them after any write at its edge.
      full = rrc_tb.dut.buffer_full;
      for (int b = 0; b < 2; b++)
        if (full_before[b] && !full[b])
          for (int s = 0; s < 4; s++) written[COVERAGE + 4 * b + s] = '0;
      full_before = full;
      for (int m = COVERAGE; m < LINE; m++) begin
        if (a_enable[m] === 1'b1 && a_read[m] === 1'b1 && written[m][read_address[m]])
          count_used(sustained, m);
        if (a_enable[m] === 1'b1 && a_write[m] === 1'b1)
          written[m][write_address[m]] = 1'b1;
      end
      if (rrc_tb.dut.late_abort === 1'b1)
        for (int m = COVERAGE; m < LINE; m++) written[m] = '0;

      // Line buffers, used when the pass issues windows. A read of word k
      // > 0 is in time with the window of its own step, and word 0 takes the
      // verdict of word 1 of the same pass, because the step that reads it
      // issues the last window of the pass before.
      for (int j = 0; j < LINES; j++) begin
        access_t oldest;
        oldest = line_wait[WAIT_DEPTH - 1][j];
        if (oldest.valid && oldest.address == 8'd0) begin
          word_zero[j] = oldest;
        end else if (oldest.valid) begin
          if (window) count_used(oldest.sustained, LINE + j);
          if (word_zero[j].valid && oldest.address == 8'd1 && window)
            count_used(word_zero[j].sustained, LINE + j);
          word_zero[j] = '0;
        end
        for (int d = WAIT_DEPTH - 1; d > 0; d--) line_wait[d][j] = line_wait[d - 1][j];
        line_wait[0][j] = '{valid: a_enable[LINE + j] === 1'b1 && a_read[LINE + j] === 1'b1,
                            sustained: sustained, address: read_address[LINE + j]};
      end

      // Gain table, used when its window is issued and the region's initial
      // flag is clear, so that the table's pair rather than the initial pair
      // reaches the window. The flags are replayed in step with the window,
      // whose first-window bit marks the frame load.
      begin
        access_t read_old;
        access_t write_old;
        read_old = table_read[WAIT_DEPTH - 1];
        write_old = table_write[WAIT_DEPTH - 1];
        if (read_old.valid) begin
          if (!window) mismatches++;
          if (window && !first_window && !initial_flag[read_old.address])
            count_used(read_old.sustained, TABLE);
          else if (window) begin
            table_initial[0]++;
            if (read_old.sustained) table_initial[1]++;
          end
        end
        if (read_old.valid && first_window)
          initial_flag = '1;
        else if (write_old.valid)
          initial_flag[write_old.address] = 1'b0;
        for (int d = WAIT_DEPTH - 1; d > 0; d--) begin
          table_read[d] = table_read[d - 1];
          table_write[d] = table_write[d - 1];
        end
        table_read[0] = '{valid: b_enable[TABLE] === 1'b1 && b_read[TABLE] === 1'b1,
                          sustained: sustained, address: read_address[TABLE]};
        table_write[0] = '{valid: a_enable[TABLE] === 1'b1 && a_write[TABLE] === 1'b1,
                           sustained: sustained, address: write_address[TABLE]};
      end

      // Fit sums, used unless the beat is in the frame's first row
      for (int m = FIT; m < FIT + 4; m++) begin
        if (b_enable[m] === 1'b1 && b_read[m] === 1'b1) begin
          if (!fit_beat) mismatches++;
          else if (!fit_first_row) count_used(sustained, m);
        end
      end
      fit_beat = rrc_tb.dut.fit_chain[TILES][FIT_VALID] === 1'b1;
      if (fit_beat) begin
        if (rrc_tb.dut.fit_chain[TILES][FIT_FIRST] === 1'b1) fit_position = 0;
        else if (fit_position < ROW_BEATS) fit_position++;
        fit_first_row = fit_position < ROW_BEATS;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  function automatic string macro_name(input int m);
    if (m < LINE) return $sformatf("coverage %0d.%0d", (m - COVERAGE) / 4, (m - COVERAGE) % 4);
    if (m < FIT) return $sformatf("line buffer %0d", m - LINE);
    if (m == FIT + 0) return "fit sums x";
    if (m == FIT + 1) return "fit sums y";
    if (m == FIT + 2) return "fit sums xx";
    if (m == FIT + 3) return "fit sums xy";
    return "gain table";
  endfunction

  // Names are padded by hand, because a left-justify flag is not standard
  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 16) result = {result, " "};
    return result;
  endfunction

  function automatic string share(input int part, input int whole);
    if (whole == 0) return "-";
    return $sformatf("%0.1f%%", 100.0 * part / whole);
  endfunction

  function automatic void print_table(input int w, input string title);
    $display("MEMORY %s, %0d cycles, %0d windows issued, %0d camera beats accepted",
             title, cycles[w], windows[w], beats[w]);
    $display("MEMORY %s %9s %9s %9s %9s %9s %8s %8s", padded("macro"), "enabled A", "enabled B",
             "reads", "writes", "used", "used/rd", "used/en");
    for (int m = 0; m < MACROS; m++) begin
      $display("MEMORY %s %9d %9s %9d %9d %9d %8s %8s", padded(macro_name(m)), enabled_a[w][m],
               m < FIT ? "-" : $sformatf("%0d", enabled_b[w][m]), reads[w][m], writes[w][m],
               used[w][m], share(used[w][m], reads[w][m]),
               share(writes[w][m] + used[w][m], enabled_a[w][m] + enabled_b[w][m]));
    end
    $display("MEMORY gain table reads with the initial pair selected: %0d", table_initial[w]);
  endfunction

  final begin
    print_table(0, "all cycles");
    if (cycles[1] > 0) print_table(1, "sustained rows");
    else $display("MEMORY no sustained rows marked by the bench");
    if (mismatches > 0) $display("MEMORY ERROR %0d reads without their window or fit beat", mismatches);
    $display("MEMORY END %0d macros", MACROS);
  end

endmodule

bind rrc_tb memory_use u_memory_use ();

// ============================================================================
// scan_shift_tb.sv : pattern shift through the scan chains
// ============================================================================

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  WARMUP      = 4;
  localparam int  WINDOW      = 64;
  localparam int  MAX_CYCLES  = 8192;
  localparam real HALF_PERIOD = 20.0;

  logic              clk_px;
  logic              rst_n   = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The level under test is chosen when the bench is compiled
  `SCAN_TOP dut (
    .clk_px   (clk_px),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk_px = 1'b0;
    forever #(HALF_PERIOD) clk_px = ~clk_px;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan: no +length%0d or +inverted%0d", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = WARMUP + longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random sequence, so that swapped chains
  // show. Warm-up cycles shift unknown bits, which the reset synchronizer
  // of the top needs to release its registers.
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [30:0]       sequence_state [CHAINS];

  initial begin
    scan_in = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 31'(32'h1234567 * (chain + 1) + 32'h55);
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_px);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < WARMUP) begin
          scan_in[chain] = 1'bx;
        end else begin
          scan_in[chain] = sequence_state[chain][30];
          sequence_state[chain] = {sequence_state[chain][29:0],
                                   sequence_state[chain][30] ^ sequence_state[chain][27]};
        end
      end
      sent[cycle] = scan_in;
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // The arrival is the smallest delay at which scan_out repeats scan_in for
  // the rest of the run, over at least WINDOW known bits.
  function automatic int arrival(int chain);
    for (int delay = 0; WARMUP + delay + WINDOW <= cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = WARMUP + delay; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted[chain][0])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay = arrival(chain);
      if (delay == length[chain]) begin
        $display("scan: chain %0d: %0d registers, pattern arrived after %0d cycles", chain, length[chain], delay);
      end else begin
        failed++;
        if (delay < 0) begin
          $error("scan: chain %0d: %0d registers, pattern never arrived", chain, length[chain]);
        end else begin
          $error("scan: chain %0d: %0d registers, pattern arrived after %0d cycles", chain, length[chain], delay);
        end
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("scan: PASS");
    end
  endtask

endmodule

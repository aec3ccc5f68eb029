// ============================================================================
// rrc_window_queue.sv : step queue between coverage read and window issue
// ============================================================================

module rrc_window_queue #(
  parameter int STEP_W = 21,
  parameter int WORD_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              enter,
  input  logic [STEP_W-1:0] enter_step,
  input  logic              push,
  input  logic [WORD_W-1:0] push_word,
  input  logic              pop,
  output logic              head_valid,
  output logic [2:0]        head_index,
  output logic [STEP_W-1:0] head_step,

  input  logic [2:0]        store_index,
  output logic [WORD_W-1:0] store_word,
  input  logic [2:0]        shift_index,
  output logic [WORD_W-1:0] shift_word
);

  localparam int DEPTH   = 6;
  localparam int INDEX_W = 3;
  localparam int COUNT_W = 3;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // A step enters its slot when it is issued to the coverage read, and its
  // word follows four cycles later. The window lets at most DEPTH steps be
  // outstanding, so a slot is entered again no earlier than the cycle after
  // its pop, and its word is written again no earlier than five cycles after
  // the pop. Stage 1 reads the step and stages 1 and 3 the word in place.
  logic [INDEX_W-1:0] enter_index;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enter_index <= '0;
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (enter) begin
        enter_index <= (enter_index == INDEX_W'(DEPTH - 1)) ? '0 : enter_index + 1'b1;
      end
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      fill <= fill + COUNT_W'(push) - COUNT_W'(pop);

      no_overflow  : assert (!push || pop || fill != COUNT_W'(DEPTH));
      no_underflow : assert (!pop || head_valid);
    end
  end

  assign head_valid = fill != '0;
  assign head_index = read_index;

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry and part
  // --------------------------------------------------------------------------
  // The pushed word reaches a slot's D inputs only in the cycle that writes
  // it and is held at zero otherwise, because one word bus feeds all six
  // slots. The steps change by a few bits from one entry to the next, so
  // zeroing them would toggle more bits than it saves.
  logic [STEP_W-1:0] stored_step [DEPTH];
  logic [WORD_W-1:0] stored_word [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic              step_clk;
    logic              word_clk;
    logic              word_load;
    logic [WORD_W-1:0] word_input;
    logic [STEP_W-1:0] step;
    logic [WORD_W-1:0] word;

    assign word_load  = push && write_index == INDEX_W'(k);
    assign word_input = push_word & {WORD_W{word_load}};

    rrc_clock_gate u_gate_step (
      .clk       (clk),
      .enable    (enter && enter_index == INDEX_W'(k)),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    rrc_clock_gate u_gate_word (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= enter_step;
    end

    always_ff @(posedge word_clk) begin
      word <= word_input;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        word_loaded : assert (!word_load || word_input == push_word);
      end
    end

    assign stored_step[k] = step;
    assign stored_word[k] = word;
  end

  // --------------------------------------------------------------------------
  // Read selects
  // --------------------------------------------------------------------------
  always_comb begin
    head_step  = '0;
    store_word = '0;
    shift_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_index == INDEX_W'(k)) begin
        head_step = stored_step[k];
      end
      if (store_index == INDEX_W'(k)) begin
        store_word = stored_word[k];
      end
      if (shift_index == INDEX_W'(k)) begin
        shift_word = stored_word[k];
      end
    end
  end

endmodule

// ============================================================================
// rrc_render_queue.sv : two-wide queue of one subrow engine
// ============================================================================

module rrc_render_queue #(
  parameter int INDEX_W = 3,
  parameter int WIDTH   = 29
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic [1:0]       push_count,
  input  logic [WIDTH-1:0] push_first,
  input  logic [WIDTH-1:0] push_second,
  output logic             room_two,

  output logic [INDEX_W:0] count,
  output logic [WIDTH-1:0] head_first,
  output logic [WIDTH-1:0] head_second,
  input  logic [1:0]       pop_count
);

  localparam int DEPTH = 2 ** INDEX_W;
  localparam int ROWS  = DEPTH / 2;
  localparam int ROW_W = INDEX_W - 1;

  // Entry p sits in bank p[0], row p >> 1, so the two entries pushed or
  // popped in one cycle always fall in different banks.
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   bank_head [2];

  assign room_two = count <= (INDEX_W + 1)'(DEPTH - 2);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             takes_first;
    logic             bank_push;
    logic [ROW_W-1:0] write_row;
    logic [ROW_W-1:0] read_row;
    logic [WIDTH-1:0] bank_data;
    logic [WIDTH-1:0] row_data [ROWS];

    assign takes_first = write_index[0] == 1'(b);
    assign bank_push   = takes_first ? push_count != 2'd0 : push_count == 2'd2;
    assign bank_data   = takes_first ? push_first : push_second;
    assign write_row   = write_index[INDEX_W-1:1] + ROW_W'(b < int'(write_index[0]));
    assign read_row    = read_index[INDEX_W-1:1] + ROW_W'(b < int'(read_index[0]));

    // The bank's data changes in most cycles, with or without a push, so
    // each row sees it only in the cycle that writes the row and is held
    // at zero otherwise
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             row_load;
      logic             row_clk;
      logic [WIDTH-1:0] row_input;
      logic [WIDTH-1:0] held;

      assign row_load  = bank_push && write_row == ROW_W'(r);
      assign row_input = bank_data & {WIDTH{row_load}};

      rrc_clock_gate u_gate (
        .clk       (clk),
        .enable    (row_load),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        held <= row_input;
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          row_data_loaded : assert (!row_load || row_input == bank_data);
        end
      end

      assign row_data[r] = held;
    end

    assign bank_head[b] = row_data[read_row];
  end

  assign head_first  = bank_head[read_index[0]];
  assign head_second = bank_head[!read_index[0]];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // The write index is the read index advanced by the count
  assign write_index = read_index + count[INDEX_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      count      <= '0;
    end else if (flush) begin
      read_index <= '0;
      count      <= '0;
    end else begin
      read_index <= read_index + INDEX_W'(pop_count);
      count      <= count + (INDEX_W + 1)'(push_count) - (INDEX_W + 1)'(pop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_not_full : assert (flush || count + (INDEX_W + 1)'(push_count) <= (INDEX_W + 1)'(DEPTH));
      pop_has_head   : assert (flush || (INDEX_W + 1)'(pop_count) <= count);
      push_legal     : assert (push_count != 2'd3 && pop_count != 2'd3);
    end
  end

endmodule

// ============================================================================
// rrc_window_queue.sv : step queue between coverage read and window issue
// ============================================================================

module rrc_window_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH   = 6;
  localparam int INDEX_W = 3;
  localparam int COUNT_W = 3;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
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

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] stored [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index == INDEX_W'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign stored[k] = entry;
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_index == INDEX_W'(k)) begin
        head_data = stored[k];
      end
    end
  end

endmodule

// ============================================================================
// rrc_render_queue.sv : record queue in front of one subrow engine
// ============================================================================

module rrc_render_queue #(
  parameter int INDEX_W = 4,
  parameter int WIDTH   = 29
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 2 ** INDEX_W;

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;
  logic               empty;
  logic               bypass;
  logic               store;
  logic               take;

  // An entry that arrives at an empty queue and is popped at once passes
  // straight through, so the queue adds no cycle when there is no backlog.
  assign empty      = count == '0;
  assign head_valid = push || !empty;
  assign head_data  = empty ? push_data : entry[read_index];
  assign bypass     = empty && pop;
  assign store      = push && !bypass;
  assign take       = pop && !empty;
  assign room       = count != (INDEX_W + 1)'(DEPTH);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (store && write_index == INDEX_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_data;
    end

    assign entry[i] = held;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (flush) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(store);
      read_index  <= read_index + INDEX_W'(take);
      count       <= count + (INDEX_W + 1)'(store) - (INDEX_W + 1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_not_full : assert (!store || flush || count < (INDEX_W + 1)'(DEPTH));
      pop_has_head   : assert (!pop || head_valid);
    end
  end

endmodule

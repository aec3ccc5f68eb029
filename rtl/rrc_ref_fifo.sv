// ============================================================================
// rrc_ref_fifo.sv : prediction FIFO popped by camera beats
// ============================================================================

module rrc_ref_fifo
  import rrc_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 write_wrap;
  logic                 read_wrap;
  logic                 empty;
  logic                 full;
  logic [WIDTH-1:0]     entries [DEPTH];

  // --------------------------------------------------------------------------
  // Push data isolation
  // --------------------------------------------------------------------------
  // The push data changes with nearly every push, and a D toggle costs about
  // as much as a clock edge. Each group of entries therefore sees the data
  // only while the write pointer is in it and is held at zero otherwise. Fewer
  // groups take fewer gates but leave the D inputs of a group's other entries
  // toggling.
  localparam int GROUPS = DEPTH;

  logic [GROUPS-1:0] group_open;
  logic [WIDTH-1:0]  group_data [GROUPS];

  always_comb begin
    group_open = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == POINTER_W'(entry)) begin
        group_open[entry * GROUPS / DEPTH] = 1'b1;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_data[group] = push_data & {WIDTH{group_open[group]}};
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign load = push && write_pointer == POINTER_W'(entry);

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= group_data[entry * GROUPS / DEPTH];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        push_data_loaded : assert (!load || group_data[entry * GROUPS / DEPTH] == push_data);
      end
    end

    assign entries[entry] = value;
  end

  // A pointer past the last entry never occurs, and reads entry 0, so that
  // the read is defined for every pointer value.
  always_comb begin
    head = entries[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // The wrap bits only tell a full FIFO from an empty one for the assertions,
  // so synthesis removes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_wrap    <= 1'b0;
    end else if (push) begin
      no_overflow : assert (pop || !full);
      if (write_pointer == POINTER_W'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_wrap    <= !write_wrap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_wrap    <= 1'b0;
    end else if (pop) begin
      no_underflow : assert (!empty);
      if (read_pointer == POINTER_W'(DEPTH - 1)) begin
        read_pointer <= '0;
        read_wrap    <= !read_wrap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = write_pointer == read_pointer && write_wrap == read_wrap;
  assign full  = write_pointer == read_pointer && write_wrap != read_wrap;

endmodule

// ============================================================================
// rrc_cov_read.sv : coverage word read, run-state fill and popcount
// ============================================================================

module rrc_cov_read
  import rrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Read request from the window sequencer
  input  logic                      request_enable,
  input  logic                      request_buffer,
  input  logic [7:0]                request_address,

  // Coverage buffers in the renderer
  output logic                      cov_read_enable,
  output logic                      cov_read_buffer,
  output logic [7:0]                cov_read_address,
  input  logic [127:0]              cov_read_data,
  input  logic [3:0]                cov_read_written,

  // Coverage of 8 pixels, three cycles after the request register
  output logic [PIXELS*COV_W-1:0]   coverage
);

  localparam int SUBROWS = 4;
  localparam int WORD_W  = 32;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_read_enable <= 1'b0;
    end else begin
      cov_read_enable <= request_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (request_enable) begin
      cov_read_buffer  <= request_buffer;
      cov_read_address <= request_address;
    end
  end

  // --------------------------------------------------------------------------
  // Request tracking to the data cycle
  // --------------------------------------------------------------------------
  logic sampled_valid;
  logic sampled_first;
  logic data_valid;
  logic data_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_first <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
    end else begin
      sampled_valid <= cov_read_enable;
      sampled_first <= cov_read_address == 8'd0;
      data_valid    <= sampled_valid;
      data_first    <= sampled_first;
    end
  end

  // --------------------------------------------------------------------------
  // Run-state fill
  // --------------------------------------------------------------------------
  // An unwritten word repeats bit 31 of the word before it in the same
  // subrow, so the state must follow every word of a row in order.
  logic [SUBROWS-1:0] run_state;
  logic [SUBROWS-1:0] fill_bit;
  logic [SUBROWS-1:0] last_bit;

  always_comb begin
    for (int s = 0; s < SUBROWS; s++) begin
      fill_bit[s] = run_state[s] & ~data_first;
      if (cov_read_written[s]) begin
        last_bit[s] = cov_read_data[s*WORD_W + WORD_W - 1];
      end else begin
        last_bit[s] = fill_bit[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= '0;
    end else if (data_valid) begin
      run_state <= last_bit;
    end
  end

  // --------------------------------------------------------------------------
  // Popcount over 4 subrows by 4 subsample columns
  // --------------------------------------------------------------------------
  // Each nibble is counted before the fill is selected, so that the written
  // flags drive 32 selects late in the path rather than 128 at its start.
  // The counts are registered before the sum, because the read registers
  // that drive this path sit at the coverage macros, a long wire away.
  logic [2:0] subrow_count [PIXELS][SUBROWS];
  logic [2:0] count_held   [PIXELS][SUBROWS];
  logic       count_valid;

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      for (int s = 0; s < SUBROWS; s++) begin
        if (cov_read_written[s]) begin
          subrow_count[p][s] = 3'(cov_read_data[s*WORD_W + 4*p])
                             + 3'(cov_read_data[s*WORD_W + 4*p + 1])
                             + 3'(cov_read_data[s*WORD_W + 4*p + 2])
                             + 3'(cov_read_data[s*WORD_W + 4*p + 3]);
        end else begin
          subrow_count[p][s] = {fill_bit[s], 2'b00};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_held <= subrow_count;
  end

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      if (count_valid) begin
        coverage[p*COV_W +: COV_W] = (COV_W'(count_held[p][0]) + COV_W'(count_held[p][1]))
                                   + (COV_W'(count_held[p][2]) + COV_W'(count_held[p][3]));
      end else begin
        coverage[p*COV_W +: COV_W] = '0;
      end
    end
  end

endmodule

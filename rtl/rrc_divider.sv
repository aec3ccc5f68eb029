// ============================================================================
// rrc_divider.sv : radix-4 restoring divider, saturating quotient
// ============================================================================

module rrc_divider #(
  parameter int DIVISOR_W  = 11,
  parameter int QUOTIENT_W = 16
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   step,
  input  logic                   finish,
  input  logic [QUOTIENT_W-1:0]  finish_quotient,
  input  logic [DIVISOR_W-1:0]   dividend_high,
  input  logic [QUOTIENT_W-1:0]  dividend_low,
  input  logic [DIVISOR_W-1:0]   divisor,
  output logic [QUOTIENT_W-1:0]  quotient,
  output logic [QUOTIENT_W-1:0]  next_quotient
);

  localparam int TRIAL_W = DIVISOR_W + 2;

  // ---------------------------------------------------------------------------
  // Load with range check
  // ---------------------------------------------------------------------------
  logic                  saturated;
  logic                  overflow;
  logic [TRIAL_W-1:0]    divisor_3;
  logic                  load_clk;

  assign overflow = (dividend_high >= divisor);

  rrc_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    saturated <= overflow;
    divisor_3 <= TRIAL_W'(divisor) + (TRIAL_W'(divisor) << 1);
  end

  // ---------------------------------------------------------------------------
  // Digit selection
  // ---------------------------------------------------------------------------
  logic [DIVISOR_W-1:0]   remainder;
  logic [TRIAL_W-1:0]     trial;
  logic [TRIAL_W:0]       minus_1;
  logic [TRIAL_W:0]       minus_2;
  logic [TRIAL_W:0]       minus_3;
  logic [1:0]             digit;
  logic [DIVISOR_W-1:0]   step_remainder;

  assign trial   = {remainder, quotient[QUOTIENT_W-1 -: 2]};
  assign minus_1 = {1'b0, trial} - {1'b0, TRIAL_W'(divisor)};
  assign minus_2 = {1'b0, trial} - {1'b0, TRIAL_W'(divisor) << 1};
  assign minus_3 = {1'b0, trial} - {1'b0, divisor_3};

  always_comb begin
    if (!minus_3[TRIAL_W]) begin
      digit          = 2'd3;
      step_remainder = minus_3[DIVISOR_W-1:0];
    end else if (!minus_2[TRIAL_W]) begin
      digit          = 2'd2;
      step_remainder = minus_2[DIVISOR_W-1:0];
    end else if (!minus_1[TRIAL_W]) begin
      digit          = 2'd1;
      step_remainder = minus_1[DIVISOR_W-1:0];
    end else begin
      digit          = 2'd0;
      step_remainder = trial[DIVISOR_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Remainder and quotient
  // ---------------------------------------------------------------------------
  logic                   advance;
  logic [DIVISOR_W-1:0]   next_remainder;
  logic                   work_clk;

  // A saturated quotient is loaded as all ones and then held. A finished
  // quotient can be replaced by its final form for the output.
  assign advance = step & ~saturated;

  always_comb begin
    if (load) begin
      next_remainder = dividend_high;
      next_quotient  = overflow ? '1 : dividend_low;
    end else if (advance) begin
      next_remainder = step_remainder;
      next_quotient  = {quotient[QUOTIENT_W-3:0], digit};
    end else if (finish) begin
      next_remainder = remainder;
      next_quotient  = finish_quotient;
    end else begin
      next_remainder = remainder;
      next_quotient  = quotient;
    end
  end

  rrc_clock_gate u_gate_work (
    .clk       (clk),
    .enable    (load | advance | finish),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    remainder <= next_remainder;
    quotient  <= next_quotient;
  end

endmodule

// ============================================================================
// rrc_fit_solve.sv : closed-form gain and offset per refreshed region
// ============================================================================

module rrc_fit_solve
  import rrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              refresh_valid,
  input  logic [SX_W-1:0]   refresh_sx,
  input  logic [SY_W-1:0]   refresh_sy,
  input  logic [SXX_W-1:0]  refresh_sxx,
  input  logic [SXY_W-1:0]  refresh_sxy,
  input  logic [N_W-1:0]    refresh_n,
  input  logic [7:0]        refresh_region,
  input  logic              refresh_parity,
  output logic [UPD_W-1:0]  update_bus
);

  localparam int ACC_W         = N_W + SXX_W + 1;   // signed den and num
  localparam int DEN_W         = ACC_W - 1;         // den when it is not kept
  localparam int KEEP_W        = ACC_W + 4;
  localparam int OFFSET_DIFF_W = SY_W + 15 + 3;     // Sy*2^15 - g*Sx, signed
  localparam int SCALE_W       = OFFSET_DIFF_W - 11;
  localparam int SUMS_W        = SX_W + SY_W + SXX_W + SXY_W;

  // Gain stage steps
  localparam logic [3:0] STEP_SAVE_NSXX = 4'd3;
  localparam logic [3:0] STEP_LOAD      = 4'd5;
  localparam logic [3:0] STEP_LAST_DIV  = 4'd13;
  localparam logic [3:0] STEP_HANDOFF   = 4'd15;

  // Offset stage steps
  localparam logic [3:0] OFFSET_LAST_DIV = 4'd8;
  localparam logic [3:0] OFFSET_OUTPUT   = 4'd9;

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------
  logic              hold_valid;
  logic [SX_W-1:0]   hold_sx;
  logic [SY_W-1:0]   hold_sy;
  logic [SXX_W-1:0]  hold_sxx;
  logic [SXY_W-1:0]  hold_sxy;
  logic [N_W-1:0]    hold_n;
  logic [7:0]        hold_region;
  logic              hold_parity;
  logic              hold_clk;
  logic              gain_busy;
  logic [3:0]        gain_step;
  logic              gain_free;
  logic              start;

  assign gain_free = ~gain_busy | (gain_step == STEP_HANDOFF);
  assign start     = hold_valid & gain_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (refresh_valid) begin
      hold_valid <= 1'b1;
    end else if (start) begin
      hold_valid <= 1'b0;
    end
  end

  // The sums change with every beat and are refreshed on one beat in 16,
  // so they reach the holding register only with the refresh valid
  logic [SUMS_W-1:0] refresh_sums;
  logic [SUMS_W-1:0] hold_input;

  assign refresh_sums = {refresh_sx, refresh_sy, refresh_sxx, refresh_sxy};
  assign hold_input   = refresh_sums & {SUMS_W{refresh_valid}};

  rrc_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (refresh_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    {hold_sx, hold_sy, hold_sxx, hold_sxy} <= hold_input;
    hold_n      <= refresh_n;
    hold_region <= refresh_region;
    hold_parity <= refresh_parity;
  end

  // ---------------------------------------------------------------------------
  // Gain stage sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_busy <= 1'b0;
      gain_step <= 4'd0;
    end else if (start) begin
      gain_busy <= 1'b1;
      gain_step <= 4'd0;
    end else if (gain_busy) begin
      gain_busy <= (gain_step != STEP_HANDOFF);
      gain_step <= gain_step + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain stage operands
  // ---------------------------------------------------------------------------
  logic [SX_W-1:0]   fit_sx;
  logic [SY_W-1:0]   fit_sy;
  logic [10:0]       fit_sxx_low;
  logic [10:0]       fit_sxy_low;
  logic [N_W-1:0]    fit_n;
  logic [7:0]        fit_region;
  logic              fit_parity;
  logic              fit_clk;

  // The high parts of Sxx and Sxy go straight from the holding register into
  // the first operands, so only the low parts are kept here

  rrc_clock_gate u_gate_fit (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_sx      <= hold_sx;
    fit_sy      <= hold_sy;
    fit_sxx_low <= hold_sxx[10:0];
    fit_sxy_low <= hold_sxy[10:0];
    fit_n       <= hold_n;
    fit_region  <= hold_region;
    fit_parity  <= hold_parity;
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate schedule
  // ---------------------------------------------------------------------------
  // Steps 0 to 3 form N*S - Sx*S in four 21x11 passes per unit, high part
  // first, and each pass is accumulated one step later. Steps 14 and 15 form
  // Sy*2^15 - g*Sx as the difference of the two accumulators. Operands are
  // registered one step ahead so that no select lies before the multipliers,
  // and the gain operands are taken from the last divider step.
  logic [3:0]   multiply_pass;
  logic [3:0]   accumulate_pass;
  logic         gain_operands;
  logic         gain_pass;
  logic         sum_pass;
  logic         multiply;
  logic         accumulate;
  logic         operand_load;
  logic         operand_clk;
  logic [20:0]  den_multiplicand;
  logic [10:0]  den_multiplier;
  logic [20:0]  num_multiplicand;
  logic [10:0]  num_multiplier;
  logic [15:0]  gain_quotient;
  logic [15:0]  gain_next_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_pass   <= 4'd0;
      accumulate_pass <= 4'd0;
      gain_pass       <= 1'b0;
      sum_pass        <= 1'b0;
    end else begin
      multiply_pass   <= {multiply_pass[2:0], start};
      accumulate_pass <= multiply_pass;
      gain_pass       <= gain_operands;
      sum_pass        <= gain_pass;
    end
  end

  assign gain_operands = gain_busy & (gain_step == STEP_LAST_DIV);
  assign multiply      = (|multiply_pass) | gain_pass;
  assign accumulate    = (|accumulate_pass) | sum_pass;
  assign operand_load  = start | (|multiply_pass[2:0]) | gain_operands;

  rrc_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (start) begin
      den_multiplicand <= hold_sxx[SXX_W-1:11];
      den_multiplier   <= hold_n;
      num_multiplicand <= 21'(hold_sxy[SXY_W-1:11]);
      num_multiplier   <= hold_n;
    end else if (multiply_pass[0]) begin
      den_multiplicand <= 21'(fit_sxx_low);
      den_multiplier   <= fit_n;
      num_multiplicand <= 21'(fit_sxy_low);
      num_multiplier   <= fit_n;
    end else if (multiply_pass[1]) begin
      den_multiplicand <= fit_sx;
      den_multiplier   <= 11'(fit_sx[SX_W-1:11]);
      num_multiplicand <= fit_sx;
      num_multiplier   <= 11'(fit_sy[SY_W-1:11]);
    end else if (multiply_pass[2]) begin
      den_multiplicand <= fit_sx;
      den_multiplier   <= fit_sx[10:0];
      num_multiplicand <= fit_sx;
      num_multiplier   <= fit_sy[10:0];
    end else begin
      den_multiplicand <= fit_sx;
      den_multiplier   <= gain_next_quotient[10:0];
      num_multiplicand <= fit_sx;
      num_multiplier   <= 11'(gain_next_quotient[15:11]);
    end
  end

  // ---------------------------------------------------------------------------
  // Denominator and numerator units
  // ---------------------------------------------------------------------------
  logic [ACC_W-1:0]  den_acc;
  logic [ACC_W-1:0]  num_acc;

  rrc_fit_mac #(
    .ACC_W (ACC_W)
  ) u_den_mac (
    .clk          (clk),
    .scan_en      (scan_en),
    .multiply     (multiply),
    .multiplicand (den_multiplicand),
    .multiplier   (den_multiplier),
    .accumulate   (accumulate),
    .clear        (accumulate_pass[0] | sum_pass),
    .init         (sum_pass ? (ACC_W'(fit_sy) << 15) : '0),
    .subtract     (accumulate_pass[2] | accumulate_pass[3] | sum_pass),
    .shift        (accumulate_pass[0] | accumulate_pass[2]),
    .acc          (den_acc)
  );

  rrc_fit_mac #(
    .ACC_W (ACC_W)
  ) u_num_mac (
    .clk          (clk),
    .scan_en      (scan_en),
    .multiply     (multiply),
    .multiplicand (num_multiplicand),
    .multiplier   (num_multiplier),
    .accumulate   (accumulate),
    .clear        (accumulate_pass[0] | sum_pass),
    .init         ('0),
    .subtract     (accumulate_pass[2] | accumulate_pass[3]),
    .shift        (accumulate_pass[0] | accumulate_pass[2] | sum_pass),
    .acc          (num_acc)
  );

  // ---------------------------------------------------------------------------
  // Keep decision
  // ---------------------------------------------------------------------------
  logic [ACC_W-2:0]   n_sxx;
  logic [KEEP_W-1:0]  keep_margin;
  logic               keep;
  logic               n_sxx_clk;
  logic               keep_clk;
  logic               gain_load;

  assign gain_load = gain_busy & (gain_step == STEP_LOAD);

  rrc_clock_gate u_gate_n_sxx (
    .clk       (clk),
    .enable    (gain_busy & (gain_step == STEP_SAVE_NSXX)),
    .scan_en   (scan_en),
    .gated_clk (n_sxx_clk)
  );

  // N*Sxx is below 2^43, so its sign bit is not kept
  always_ff @(posedge n_sxx_clk) begin
    n_sxx <= den_acc[ACC_W-2:0];
  end

  // Keep when 16*den <= N*Sxx
  assign keep_margin = KEEP_W'(n_sxx) - (KEEP_W'($signed(den_acc)) << 4);

  rrc_clock_gate u_gate_keep (
    .clk       (clk),
    .enable    (gain_load),
    .scan_en   (scan_en),
    .gated_clk (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep <= ~keep_margin[KEEP_W-1];
  end

  // ---------------------------------------------------------------------------
  // Gain divider
  // ---------------------------------------------------------------------------
  logic              numerator_negative;
  logic [DEN_W-1:0]  gain_high;
  logic [15:0]       gain_low;

  // A numerator of zero or below gives a gain of 0, so it divides 0
  assign numerator_negative = num_acc[ACC_W-1];
  assign gain_high = numerator_negative ? '0 : num_acc[DEN_W:1];
  assign gain_low  = numerator_negative ? '0 : {num_acc[0], 15'd0};

  rrc_divider #(
    .DIVISOR_W  (DEN_W),
    .QUOTIENT_W (16)
  ) u_gain_divider (
    .clk             (clk),
    .scan_en         (scan_en),
    .load            (gain_load),
    .step            (gain_busy & (gain_step > STEP_LOAD) & (gain_step <= STEP_LAST_DIV)),
    .finish          (1'b0),
    .finish_quotient ('0),
    .dividend_high   (gain_high),
    .dividend_low    (gain_low),
    .divisor         (den_acc[DEN_W-1:0]),
    .quotient        (gain_quotient),
    .next_quotient   (gain_next_quotient)
  );

  // ---------------------------------------------------------------------------
  // Offset stage
  // ---------------------------------------------------------------------------
  logic                      handoff;
  logic [OFFSET_DIFF_W-1:0]  offset_diff;
  logic                      offset_negative;
  logic [SCALE_W-1:0]        offset_scaled;
  logic                      offset_busy;
  logic [3:0]                offset_step;
  logic                      offset_load;
  logic                      offset_update;
  logic                      offset_sign;
  logic                      offset_parity;
  logic [7:0]                offset_region;
  logic [15:0]               offset_gain;
  logic [N_W-1:0]            offset_n;
  logic                      offset_clk;
  logic                      sign_clk;
  logic [15:0]               offset_quotient;
  logic                      offset_done;
  logic [OFFSET_W-1:0]       offset;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [OFFSET_DIFF_W-1:0]  offset_diff_neg;
  logic [15:0]               offset_next_quotient;
  /* verilator lint_on UNUSEDSIGNAL */

  assign handoff     = sum_pass;
  assign offset_load = offset_busy & (offset_step == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_busy <= 1'b0;
      offset_step <= 4'd0;
    end else if (handoff) begin
      offset_busy <= 1'b1;
      offset_step <= 4'd0;
    end else if (offset_busy) begin
      offset_busy <= (offset_step != OFFSET_OUTPUT);
      offset_step <= offset_step + 4'd1;
    end
  end

  rrc_clock_gate u_gate_offset (
    .clk       (clk),
    .enable    (handoff),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_update <= ~keep;
    offset_parity <= fit_parity;
    offset_region <= fit_region;
    offset_gain   <= gain_quotient;
    offset_n      <= fit_n;
  end

  // The accumulators hold Sy*2^15 - g*Sx as a difference until the next
  // region accumulates, one step after the handoff
  assign offset_diff     = OFFSET_DIFF_W'(den_acc) - OFFSET_DIFF_W'(num_acc);
  assign offset_diff_neg = OFFSET_DIFF_W'(num_acc) - OFFSET_DIFF_W'(den_acc);
  assign offset_negative = offset_diff[OFFSET_DIFF_W-1];
  assign offset_scaled   = offset_negative ? offset_diff_neg[OFFSET_DIFF_W-1:11] : offset_diff[OFFSET_DIFF_W-1:11];

  rrc_clock_gate u_gate_sign (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    offset_sign <= offset_negative;
  end

  rrc_divider #(
    .DIVISOR_W  (N_W),
    .QUOTIENT_W (16)
  ) u_offset_divider (
    .clk             (clk),
    .scan_en         (scan_en),
    .load            (offset_load),
    .step            (offset_busy & (offset_step != 4'd0) & (offset_step <= OFFSET_LAST_DIV)),
    .finish          (offset_done & offset_update),
    .finish_quotient (offset),
    .dividend_high   (N_W'(offset_scaled[SCALE_W-1:16])),
    .dividend_low    (offset_scaled[15:0]),
    .divisor         (offset_n),
    .quotient        (offset_quotient),
    .next_quotient   (offset_next_quotient)
  );

  // ---------------------------------------------------------------------------
  // Sign fix-up and update bus
  // ---------------------------------------------------------------------------
  logic                 update_valid;

  assign offset_done = offset_busy & (offset_step == OFFSET_OUTPUT);

  always_comb begin
    if (offset_sign) begin
      offset = (offset_quotient > 16'd32768) ? 16'h8000 : 16'(-offset_quotient);
    end else begin
      offset = (offset_quotient > 16'd32767) ? 16'h7fff : offset_quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= offset_done & offset_update;
    end
  end

  // The update data comes straight from the offset stage registers, with
  // the saturated offset written back into the divider's quotient register
  // in the output step. They hold until the next handoff, at least five
  // cycles after update_valid, and the gain table takes the data only in the
  // cycle of update_valid and, for a held update, in the two cycles after.
  assign update_bus = {update_valid, offset_parity, offset_region, offset_gain, offset_quotient};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      refresh_not_dropped : assert (!(refresh_valid && hold_valid && !start));
      hold_sums_loaded    : assert (!refresh_valid || hold_input == refresh_sums);
      offset_stage_free   : assert (!(handoff && offset_busy && !offset_done));
      update_data_held    : assert (!(handoff && (update_valid || $past(update_valid) || $past(update_valid, 2))));
    end
  end

endmodule

// ============================================================================
// rrc_fit_sums.sv : decayed running sums per region
// ============================================================================

module rrc_fit_sums
  import rrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // The bus's last flag is not read (see the region below)
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FIT_W-1:0]  fit_bus,
  // verilator lint_on UNUSEDSIGNAL
  output logic              refresh_valid,
  output logic [SX_W-1:0]   refresh_sx,
  output logic [SY_W-1:0]   refresh_sy,
  output logic [SXX_W-1:0]  refresh_sxx,
  output logic [SXY_W-1:0]  refresh_sxy,
  output logic [N_W-1:0]    refresh_n,
  output logic [7:0]        refresh_region,
  output logic              refresh_parity
);

  localparam logic [N_W-1:0] N_ROW = N_W'(8 << SUM_FRAC);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                 in_valid;
  logic                 in_first;
  logic [FIT_X_W-1:0]   in_cx;
  logic [FIT_Y_W-1:0]   in_cy;
  logic [FIT_XX_W-1:0]  in_cxx;
  logic [FIT_XY_W-1:0]  in_cxy;
  logic                 in_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= fit_bus[FIT_VALID];
      in_first <= fit_bus[FIT_FIRST];
    end
  end

  rrc_clock_gate u_gate_in (
    .clk       (clk),
    .enable    (fit_bus[FIT_VALID]),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_cx  <= fit_bus[FIT_X_LSB +: FIT_X_W];
    in_cy  <= fit_bus[FIT_Y_LSB +: FIT_Y_W];
    in_cxx <= fit_bus[FIT_XX_LSB +: FIT_XX_W];
    in_cxy <= fit_bus[FIT_XY_LSB +: FIT_XY_W];
  end

  // ---------------------------------------------------------------------------
  // Region, row and frame state
  // ---------------------------------------------------------------------------
  // The region is the beat's column, counted from the frame's first beat and
  // wrapping after 256 beats, as the camera input counts its columns. Inside
  // a camera frame s_cam_tlast is only copied to the result (specification,
  // section 4.1), so the fit bus's last flag plays no part here.
  logic [7:0]      beat_count;
  logic            first_row;
  logic [3:0]      row_phase;
  logic [N_W-1:0]  count_n;
  logic            parity;

  logic [7:0]      region;
  logic            row_start;
  logic            next_first_row;
  logic [3:0]      next_row_phase;
  logic [N_W-1:0]  next_count_n;
  logic            next_parity;

  assign region    = in_first ? 8'd0 : beat_count;
  assign row_start = (region == 8'd0);

  always_comb begin
    next_first_row = first_row;
    next_row_phase = row_phase;
    next_count_n   = count_n;
    next_parity    = parity;
    if (in_first) begin
      next_first_row = 1'b1;
      next_row_phase = 4'd0;
      next_count_n   = N_ROW;
      next_parity    = ~parity;
    end else if (row_start) begin
      next_first_row = 1'b0;
      next_row_phase = row_phase + 4'd1;
      next_count_n   = count_n - (count_n >> 4) + N_ROW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (in_valid) begin
      beat_count <= region + 8'd1;
    end
  end

  // The row and frame state changes only with a row's first beat, and its
  // clock opens for those beats alone. Parity resets to 1, so the first
  // frame after reset carries parity 0.
  logic row_change;
  logic row_clk;

  assign row_change = in_valid & row_start;

  rrc_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (row_change),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row <= 1'b1;
      row_phase <= 4'd0;
      count_n   <= '0;
      parity    <= 1'b1;
    end else begin
      first_row <= next_first_row;
      row_phase <= next_row_phase;
      count_n   <= next_count_n;
      parity    <= next_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage and SRAM latency alignment
  // ---------------------------------------------------------------------------
  logic                 read_enable;
  logic                 read_valid;
  logic                 align_valid;
  logic                 align_first_row;
  logic                 read_pick;
  logic                 align_pick;
  logic                 align_parity;
  logic [7:0]           read_region;
  logic [7:0]           align_region;
  logic [N_W-1:0]       align_n;
  logic [FIT_X_W-1:0]   read_cx;
  logic [FIT_Y_W-1:0]   read_cy;
  logic [FIT_XX_W-1:0]  read_cxx;
  logic [FIT_XY_W-1:0]  read_cxy;
  logic [FIT_X_W-1:0]   align_cx;
  logic [FIT_Y_W-1:0]   align_cy;
  logic [FIT_XX_W-1:0]  align_cxx;
  logic [FIT_XY_W-1:0]  align_cxy;
  logic                 read_clk;
  logic                 align_clk;

  // The first row of a frame ignores the data, so its beats leave the
  // macros idle. The enable is next_first_row written out without the
  // region select, which keeps it short on its way to the macros.
  assign read_enable = in_valid & ~in_first & (~first_row | (beat_count == 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      read_valid  <= in_valid;
      align_valid <= read_valid;
    end
  end

  rrc_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The row and frame state of the read stage is the state register itself,
  // which takes the same values on the same beats
  always_ff @(posedge read_clk) begin
    read_region    <= region;
    read_cx        <= in_cx;
    read_cy        <= in_cy;
    read_cxx       <= in_cxx;
    read_cxy       <= in_cxy;
  end

  rrc_clock_gate u_gate_align (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  assign read_pick = read_region[3:0] == row_phase;

  always_ff @(posedge align_clk) begin
    align_first_row <= first_row;
    align_pick      <= read_pick;
    align_parity    <= parity;
    align_region    <= read_region;
    align_cx        <= read_cx;
    align_cy        <= read_cy;
    align_cxx       <= read_cxx;
    align_cxy       <= read_cxy;
  end

  // N changes only with a row's first beat, so its copies load as that beat
  // passes. The first beat after reset has region 0 as well.
  logic align_n_clk;

  rrc_clock_gate u_gate_align_n (
    .clk       (clk),
    .enable    (read_valid & (read_region == 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (align_n_clk)
  );

  always_ff @(posedge align_n_clk) begin
    align_n <= count_n;
  end

  // ---------------------------------------------------------------------------
  // Sum memories
  // ---------------------------------------------------------------------------
  logic              write_enable;
  logic [7:0]        write_region;
  logic [SX_W-1:0]   sum_x;
  logic [SY_W-1:0]   sum_y;
  logic [SXX_W-1:0]  sum_xx;
  logic [SXY_W-1:0]  sum_xy;
  logic [31:0]       stored_xx;

  // Bits above each sum are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       stored_x;
  logic [31:0]       stored_y;
  logic [31:0]       stored_xy;
  /* verilator lint_on UNUSEDSIGNAL */

  rrc_sram_2p_256x32 u_sram_x (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_region),
    .write_data    (32'(sum_x)),
    .read_enable   (read_enable),
    .read_address  (region),
    .read_data     (stored_x)
  );

  rrc_sram_2p_256x32 u_sram_y (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_region),
    .write_data    (32'(sum_y)),
    .read_enable   (read_enable),
    .read_address  (region),
    .read_data     (stored_y)
  );

  rrc_sram_2p_256x32 u_sram_xx (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_region),
    .write_data    (sum_xx),
    .read_enable   (read_enable),
    .read_address  (region),
    .read_data     (stored_xx)
  );

  rrc_sram_2p_256x32 u_sram_xy (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_region),
    .write_data    (32'(sum_xy)),
    .read_enable   (read_enable),
    .read_address  (region),
    .read_data     (stored_xy)
  );

  // ---------------------------------------------------------------------------
  // Decay and add
  // ---------------------------------------------------------------------------
  logic [SX_W-1:0]   new_x;
  logic [SY_W-1:0]   new_y;
  logic [SXX_W-1:0]  new_xx;
  logic [SXY_W-1:0]  new_xy;
  logic [SX_W-1:0]   old_x;
  logic [SY_W-1:0]   old_y;
  logic [SXX_W-1:0]  old_xx;
  logic [SXY_W-1:0]  old_xy;

  assign old_x  = align_first_row ? '0 : stored_x[SX_W-1:0];
  assign old_y  = align_first_row ? '0 : stored_y[SY_W-1:0];
  assign old_xx = align_first_row ? '0 : stored_xx[SXX_W-1:0];
  assign old_xy = align_first_row ? '0 : stored_xy[SXY_W-1:0];

  assign new_x  = old_x - (old_x >> 4) + (SX_W'(align_cx) << SUM_FRAC);
  assign new_y  = old_y - (old_y >> 4) + (SY_W'(align_cy) << SUM_FRAC);
  assign new_xx = old_xx - (old_xx >> 4) + (SXX_W'(align_cxx) << SUM_FRAC);
  assign new_xy = old_xy - (old_xy >> 4) + (SXY_W'(align_cxy) << SUM_FRAC);

  // ---------------------------------------------------------------------------
  // Write-back and refresh register
  // ---------------------------------------------------------------------------
  logic  sum_pick;
  logic  sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= align_valid;
    end
  end

  rrc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_pick       <= align_pick;
    refresh_parity <= align_parity;
    write_region   <= align_region;
    sum_x          <= new_x;
    sum_y          <= new_y;
    sum_xx         <= new_xx;
    sum_xy         <= new_xy;
  end

  logic refresh_n_clk;

  rrc_clock_gate u_gate_refresh_n (
    .clk       (clk),
    .enable    (align_valid & (align_region == 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (refresh_n_clk)
  );

  always_ff @(posedge refresh_n_clk) begin
    refresh_n <= align_n;
  end

  assign refresh_valid  = write_enable & sum_pick;
  assign refresh_region = write_region;
  assign refresh_sx     = sum_x;
  assign refresh_sy     = sum_y;
  assign refresh_sxx    = sum_xx;
  assign refresh_sxy    = sum_xy;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      sram_port_conflict : assert (!(read_enable && write_enable && (region == write_region)));
      row_state_held     : assert (!$past(rst_n) || {first_row, row_phase, count_n, parity} == $past(in_valid ? {next_first_row, next_row_phase, next_count_n, next_parity} : {first_row, row_phase, count_n, parity}));
      align_n_held       : assert (!$past(read_valid) || align_n == $past(count_n));
      refresh_n_held     : assert (!$past(align_valid) || refresh_n == $past(align_n));
      sums_read_used     : assert (!align_valid || align_first_row || $past(read_enable, 2));
      sums_read_skipped  : assert (!in_valid || read_enable == !next_first_row);
    end
  end

endmodule

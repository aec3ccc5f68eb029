// ============================================================================
// rrc_tile_config.sv : kernel and threshold shadow and active copies
// ============================================================================

module rrc_tile_config
  import rrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            config_valid,
  input  logic [CFG_ADDR_W-1:0]           config_address,
  input  logic [COEF_W-1:0]               config_data,

  input  logic                            kernel_load,
  input  logic                            threshold_load,

  output logic [KERNEL_TAPS*COEF_W-1:0]   kernel,
  output logic [THRESH_W-1:0]             bright_threshold,
  output logic [THRESH_W-1:0]             dark_threshold
);

  // --------------------------------------------------------------------------
  // Shadow kernel
  // --------------------------------------------------------------------------
  logic [KERNEL_TAPS*COEF_W-1:0] shadow_kernel;

  for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_shadow_tap
    logic              tap_clk;
    logic [COEF_W-1:0] coefficient;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_valid && config_address == CFG_ADDR_W'(tap)),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= config_data;
      end
    end

    assign shadow_kernel[tap*COEF_W +: COEF_W] = coefficient;
  end

  // --------------------------------------------------------------------------
  // Shadow thresholds
  // --------------------------------------------------------------------------
  logic                bright_clk;
  logic                dark_clk;
  logic [THRESH_W-1:0] shadow_bright;
  logic [THRESH_W-1:0] shadow_dark;

  rrc_clock_gate u_bright_gate (
    .clk       (clk),
    .enable    (config_valid && config_address == CFG_ADDR_W'(CFG_BRIGHT)),
    .scan_en   (scan_en),
    .gated_clk (bright_clk)
  );

  rrc_clock_gate u_dark_gate (
    .clk       (clk),
    .enable    (config_valid && config_address == CFG_ADDR_W'(CFG_DARK)),
    .scan_en   (scan_en),
    .gated_clk (dark_clk)
  );

  always_ff @(posedge bright_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_bright <= '0;
    end else begin
      shadow_bright <= config_data[THRESH_W-1:0];
    end
  end

  always_ff @(posedge dark_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dark <= '0;
    end else begin
      shadow_dark <= config_data[THRESH_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Active kernel
  // --------------------------------------------------------------------------
  logic kernel_clk;

  rrc_clock_gate u_kernel_gate (
    .clk       (clk),
    .enable    (kernel_load),
    .scan_en   (scan_en),
    .gated_clk (kernel_clk)
  );

  // Loads as the first window of a frame moves on to the window stage, so the
  // blur of that window already sees the new kernel.
  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel <= '0;
    end else begin
      kernel <= shadow_kernel;
    end
  end

  // --------------------------------------------------------------------------
  // Active thresholds
  // --------------------------------------------------------------------------
  logic threshold_clk;

  rrc_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_load),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      bright_threshold <= '0;
      dark_threshold   <= '0;
    end else begin
      bright_threshold <= shadow_bright;
      dark_threshold   <= shadow_dark;
    end
  end

endmodule

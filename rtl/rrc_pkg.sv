// ============================================================================
// rrc_pkg.sv : Boirota-RRC sizes, formats and bus layouts
// ============================================================================

package rrc_pkg;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------
  localparam int LANES      = 2;
  localparam int TILES      = 4;
  localparam int PIXELS     = LANES * TILES;
  localparam int ROW_BEATS  = 256;
  localparam int REGIONS    = ROW_BEATS;
  localparam int SCAN_CHAINS = 8;

  // Reference side runs at most REF_AHEAD windows ahead of the camera beats,
  // which bounds each tile's prediction FIFO to REF_AHEAD entries
  localparam int REF_AHEAD  = 12;
  localparam int FIFO_DEPTH = 13;

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------
  localparam int GRAY_W    = 10;   // camera pixel, unsigned
  localparam int COV_W     = 5;    // coverage 0..16
  localparam int COEF_W    = 12;   // kernel coefficient, unsigned Q0.12
  localparam int BLUR_W    = 11;   // blurred reference, U5.6
  localparam int GAIN_W    = 16;   // gain, U7.9
  localparam int OFFSET_W  = 16;   // offset, two's complement S11.4
  localparam int DIFF_W    = 11;   // signed difference
  localparam int THRESH_W  = 10;   // flag thresholds, unsigned
  localparam int RESULT_W  = DIFF_W + 2;
  localparam int HEIGHT_W  = 12;   // frame height in rows

  localparam int KERNEL_TAPS = 25;
  localparam int WIN_ROWS    = 5;
  localparam int WIN_COLS    = PIXELS + 4;
  localparam int TILE_COLS   = LANES + 4;

  // Running sums carry SUM_FRAC fraction bits below the input units
  localparam int SUM_FRAC  = 3;
  localparam int SX_W      = 21;
  localparam int SY_W      = 20;
  localparam int SXX_W     = 32;
  localparam int SXY_W     = 31;
  localparam int N_W       = 11;

  // ---------------------------------------------------------------------------
  // Reference records (32 bits, two per beat, record 0 in bits 31:0)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REC_IDLE   = 2'b00;
  localparam logic [1:0] REC_SPAN   = 2'b01;
  localparam logic [1:0] REC_FRAME  = 2'b10;
  localparam logic [1:0] REC_CONFIG = 2'b11;

  localparam int QX_W = 13;        // subsample column, quarter pixels 0..8191

  // Configuration addresses
  localparam int CFG_ADDR_W       = 6;
  localparam int CFG_DATA_W       = 16;
  localparam int CFG_KERNEL_LAST  = 24;
  localparam int CFG_BRIGHT       = 25;
  localparam int CFG_DARK         = 26;
  localparam int CFG_INIT_GAIN    = 27;
  localparam int CFG_INIT_OFFSET  = 28;

  // ---------------------------------------------------------------------------
  // Reference bus, west to east: window, gain, offset, valid, first, late
  // ---------------------------------------------------------------------------
  localparam int REF_WIN_W    = WIN_ROWS * WIN_COLS * COV_W;
  localparam int REF_GAIN_LSB = REF_WIN_W;
  localparam int REF_OFFS_LSB = REF_GAIN_LSB + GAIN_W;
  localparam int REF_VALID    = REF_OFFS_LSB + OFFSET_W;
  localparam int REF_FIRST    = REF_VALID + 1;
  localparam int REF_LATE     = REF_VALID + 2;
  localparam int REF_W        = REF_VALID + 3;

  // ---------------------------------------------------------------------------
  // Camera bus, west to east: four slots of LANES pixels, valid, first, last
  // ---------------------------------------------------------------------------
  localparam int CAM_SLOT_W   = LANES * GRAY_W;
  localparam int CAM_PIX_W    = PIXELS * GRAY_W;
  localparam int CAM_VALID    = CAM_PIX_W;
  localparam int CAM_FIRST    = CAM_PIX_W + 1;
  localparam int CAM_LAST     = CAM_PIX_W + 2;
  localparam int CAM_W        = CAM_PIX_W + 3;

  // ---------------------------------------------------------------------------
  // Configuration bus, west to east: data, address, valid
  // ---------------------------------------------------------------------------
  localparam int CFG_ADDR_LSB = CFG_DATA_W;
  localparam int CFG_VALID    = CFG_DATA_W + CFG_ADDR_W;
  localparam int CFG_W        = CFG_VALID + 1;

  // ---------------------------------------------------------------------------
  // Result bus, west to east: four slots of LANES results, valid, last, user
  // ---------------------------------------------------------------------------
  localparam int RES_SLOT_W   = LANES * RESULT_W;
  localparam int RES_DATA_W   = PIXELS * RESULT_W;
  localparam int RES_VALID    = RES_DATA_W;
  localparam int RES_LAST     = RES_DATA_W + 1;
  localparam int RES_FIRST    = RES_DATA_W + 2;
  localparam int RES_LATE     = RES_DATA_W + 3;
  localparam int RES_W        = RES_DATA_W + 4;

  // ---------------------------------------------------------------------------
  // Fit bus, west to east: partial sums of one beat, valid, first, last
  // ---------------------------------------------------------------------------
  localparam int FIT_X_W      = 14;
  localparam int FIT_Y_W      = 13;
  localparam int FIT_XX_W     = 25;
  localparam int FIT_XY_W     = 24;
  localparam int FIT_X_LSB    = 0;
  localparam int FIT_Y_LSB    = FIT_X_LSB + FIT_X_W;
  localparam int FIT_XX_LSB   = FIT_Y_LSB + FIT_Y_W;
  localparam int FIT_XY_LSB   = FIT_XX_LSB + FIT_XX_W;
  localparam int FIT_VALID    = FIT_XY_LSB + FIT_XY_W;
  localparam int FIT_FIRST    = FIT_VALID + 1;
  localparam int FIT_LAST     = FIT_VALID + 2;
  localparam int FIT_W        = FIT_VALID + 3;

  // ---------------------------------------------------------------------------
  // Update bus, east to west: offset, gain, region, parity, valid
  // ---------------------------------------------------------------------------
  localparam int UPD_OFFS_LSB = 0;
  localparam int UPD_GAIN_LSB = OFFSET_W;
  localparam int UPD_REG_LSB  = UPD_GAIN_LSB + GAIN_W;
  localparam int UPD_PARITY   = UPD_REG_LSB + 8;
  localparam int UPD_VALID    = UPD_PARITY + 1;
  localparam int UPD_W        = UPD_VALID + 1;

endpackage

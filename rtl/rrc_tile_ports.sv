// ============================================================================
// rrc_tile_ports.sv : tile bus registers and slot rotation
// ============================================================================

module rrc_tile_ports
  import rrc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Bus ports
  input  logic [REF_W-1:0]                     w_ref_i,
  output logic [REF_W-1:0]                     e_ref_o,
  input  logic [CAM_W-1:0]                     w_cam_i,
  output logic [CAM_W-1:0]                     e_cam_o,
  input  logic [CFG_W-1:0]                     w_cfg_i,
  output logic [CFG_W-1:0]                     e_cfg_o,
  // Slot 0 and the control bits of the west result bus end here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RES_W-1:0]                     w_res_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [RES_W-1:0]                     e_res_o,
  input  logic [UPD_W-1:0]                     e_upd_i,
  output logic [UPD_W-1:0]                     w_upd_o,

  // Window of the tile's own columns
  output logic [WIN_ROWS*TILE_COLS*COV_W-1:0]  window,
  output logic [GAIN_W-1:0]                    window_gain,
  output logic [OFFSET_W-1:0]                  window_offset,
  output logic                                 window_valid,
  output logic                                 window_first,
  output logic                                 window_late,

  // Camera beat of the tile's own lanes
  output logic [CAM_SLOT_W-1:0]                beat_gray,
  output logic                                 beat_valid,
  output logic                                 beat_first,

  // Configuration write
  output logic                                 config_valid,
  output logic [CFG_ADDR_W-1:0]                config_address,
  output logic [COEF_W-1:0]                    config_data,

  // Difference stage
  input  logic                                 head_late,
  input  logic [RES_SLOT_W-1:0]                results,
  output logic                                 diff_valid,
  output logic                                 diff_first,
  output logic                                 diff_last
);

  // --------------------------------------------------------------------------
  // Reference bus
  // --------------------------------------------------------------------------
  localparam int COLUMN_W = WIN_ROWS * COV_W;

  logic [REF_VALID-1:0] ref_data;
  logic                 ref_valid;
  logic                 ref_first;
  logic                 ref_late;

  // A window column is clocked only when the bus brings it a new value,
  // because consecutive windows often repeat a column. The comparison starts
  // at the port, which the neighbour drives from its own register. The
  // value-compare gates stay open until the first edge after reset, so that
  // a column that powers up unknown cannot keep its own gate unknown in a
  // four-state simulation.
  logic gates_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_primed <= 1'b0;
    end else begin
      gates_primed <= 1'b1;
    end
  end

  for (genvar column = 0; column < WIN_COLS; column++) begin : g_ref_gate
    logic [COLUMN_W-1:0] column_next;
    logic [COLUMN_W-1:0] column_held;
    logic                column_changed;
    logic                column_clk;

    for (genvar row = 0; row < WIN_ROWS; row++) begin : g_row
      localparam int LSB = (row*WIN_COLS + column)*COV_W;
      assign column_next[row*COV_W +: COV_W] = w_ref_i[LSB +: COV_W];
      assign ref_data[LSB +: COV_W]          = column_held[row*COV_W +: COV_W];
    end

    assign column_changed = |(column_next ^ column_held) | ~gates_primed;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (column_changed),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_held <= column_next;
    end

    always_ff @(posedge clk) begin
      ref_column_gate : assert (column_next === column_held || column_changed !== 1'b0);
    end
  end

  logic [REF_VALID-REF_WIN_W-1:0] ref_fields;

  always_ff @(posedge clk) begin
    ref_fields <= w_ref_i[REF_VALID-1:REF_WIN_W];
  end

  assign ref_data[REF_VALID-1:REF_WIN_W] = ref_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
      ref_late  <= 1'b0;
    end else begin
      ref_valid <= w_ref_i[REF_VALID];
      ref_first <= w_ref_i[REF_FIRST];
      ref_late  <= w_ref_i[REF_LATE];
    end
  end

  // Rotate every window row by LANES columns
  for (genvar row = 0; row < WIN_ROWS; row++) begin : g_ref_row
    for (genvar column = 0; column < WIN_COLS; column++) begin : g_ref_column
      localparam int SOURCE = (column + LANES) % WIN_COLS;
      assign e_ref_o[(row*WIN_COLS + column)*COV_W +: COV_W] =
        ref_data[(row*WIN_COLS + SOURCE)*COV_W +: COV_W];
    end
  end

  assign e_ref_o[REF_VALID-1:REF_WIN_W] = ref_data[REF_VALID-1:REF_WIN_W];
  assign e_ref_o[REF_VALID]             = ref_valid;
  assign e_ref_o[REF_FIRST]             = ref_first;
  assign e_ref_o[REF_LATE]              = ref_late;

  // Own columns 0 to TILE_COLS-1
  for (genvar row = 0; row < WIN_ROWS; row++) begin : g_own_row
    assign window[row*TILE_COLS*COV_W +: TILE_COLS*COV_W] =
      ref_data[row*WIN_COLS*COV_W +: TILE_COLS*COV_W];
  end

  assign window_gain   = ref_data[REF_GAIN_LSB +: GAIN_W];
  assign window_offset = ref_data[REF_OFFS_LSB +: OFFSET_W];
  assign window_valid  = ref_valid;
  assign window_first  = ref_first;
  assign window_late   = ref_late;

  // --------------------------------------------------------------------------
  // Camera bus
  // --------------------------------------------------------------------------
  logic [CAM_PIX_W-1:0] cam_pixels;
  logic                 cam_valid;
  logic                 cam_first;
  logic                 cam_last;

  always_ff @(posedge clk) begin
    cam_pixels <= w_cam_i[CAM_PIX_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_valid <= 1'b0;
      cam_first <= 1'b0;
      cam_last  <= 1'b0;
    end else begin
      cam_valid <= w_cam_i[CAM_VALID];
      cam_first <= w_cam_i[CAM_FIRST];
      cam_last  <= w_cam_i[CAM_LAST];
    end
  end

  // Rotate by one slot
  for (genvar slot = 0; slot < TILES; slot++) begin : g_cam_slot
    localparam int SOURCE = (slot + 1) % TILES;
    assign e_cam_o[slot*CAM_SLOT_W +: CAM_SLOT_W] =
      cam_pixels[SOURCE*CAM_SLOT_W +: CAM_SLOT_W];
  end

  assign e_cam_o[CAM_VALID] = cam_valid;
  assign e_cam_o[CAM_FIRST] = cam_first;
  assign e_cam_o[CAM_LAST]  = cam_last;

  assign beat_gray  = cam_pixels[CAM_SLOT_W-1:0];
  assign beat_valid = cam_valid;
  assign beat_first = cam_first;

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------
  logic                 cfg_clk;
  logic [CFG_VALID-1:0] cfg_fields;
  logic                 cfg_valid;

  // The fields load only with their valid, since every reader takes them
  // with it
  rrc_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (w_cfg_i[CFG_VALID]),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_fields <= w_cfg_i[CFG_VALID-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= w_cfg_i[CFG_VALID];
    end
  end

  assign e_cfg_o = {cfg_valid, cfg_fields};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cfg_fields_loaded : assert (!cfg_valid || cfg_fields == $past(w_cfg_i[CFG_VALID-1:0]));
    end
  end

  // Writes are decoded from the registered bus
  assign config_valid   = cfg_valid;
  assign config_address = cfg_fields[CFG_ADDR_LSB +: CFG_ADDR_W];
  assign config_data    = cfg_fields[COEF_W-1:0];

  // --------------------------------------------------------------------------
  // Update bus
  // --------------------------------------------------------------------------
  logic                 upd_clk;
  logic [UPD_VALID-1:0] upd_fields;
  logic                 upd_valid;

  // The fields load only with their valid. The gain table also reads a held
  // update one cycle after its valid, and the fields are still those of the
  // update then, because the solver holds them on the bus for longer.
  rrc_clock_gate u_upd_gate (
    .clk       (clk),
    .enable    (e_upd_i[UPD_VALID]),
    .scan_en   (scan_en),
    .gated_clk (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_fields <= e_upd_i[UPD_VALID-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= e_upd_i[UPD_VALID];
    end
  end

  assign w_upd_o = {upd_valid, upd_fields};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      upd_fields_loaded : assert (!(upd_valid || $past(upd_valid)) ||
                                  upd_fields == $past(e_upd_i[UPD_VALID-1:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Difference stage control
  // --------------------------------------------------------------------------
  logic diff_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_first <= 1'b0;
      diff_last  <= 1'b0;
      diff_late  <= 1'b0;
    end else begin
      diff_valid <= cam_valid;
      diff_first <= cam_valid & cam_first;
      diff_last  <= cam_valid & cam_last;
      diff_late  <= cam_valid & head_late;
    end
  end

  // --------------------------------------------------------------------------
  // Result bus
  // --------------------------------------------------------------------------
  logic                  res_clk;
  logic [RES_DATA_W-1:0] res_data;
  logic                  res_valid;
  logic                  res_last;
  logic                  res_first;
  logic                  res_late;

  rrc_clock_gate u_res_gate (
    .clk       (clk),
    .enable    (diff_valid),
    .scan_en   (scan_en),
    .gated_clk (res_clk)
  );

  // Shift the west slots down by one and append the own lanes. A west slot
  // is clocked only when its value changes, because the slots that no tile
  // fills stay zero in tiles 0 to 2.
  for (genvar slot = 0; slot < TILES - 1; slot++) begin : g_res_gate
    logic [RES_SLOT_W-1:0] slot_next;
    logic [RES_SLOT_W-1:0] slot_held;
    logic                  slot_enable;
    logic                  slot_clk;

    assign slot_next   = w_res_i[(slot + 1)*RES_SLOT_W +: RES_SLOT_W];
    assign slot_enable = diff_valid & |(slot_next ^ slot_held) | ~gates_primed;

    rrc_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_held <= slot_next;
    end

    assign res_data[slot*RES_SLOT_W +: RES_SLOT_W] = slot_held;

    always_ff @(posedge clk) begin
      res_slot_gate : assert (!diff_valid || slot_next === slot_held || slot_enable !== 1'b0);
    end
  end

  logic [RES_SLOT_W-1:0] res_own;

  always_ff @(posedge res_clk) begin
    res_own <= results;
  end

  assign res_data[RES_DATA_W-1 -: RES_SLOT_W] = res_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_first <= 1'b0;
      res_late  <= 1'b0;
    end else begin
      res_valid <= diff_valid;
      res_last  <= diff_last;
      res_first <= diff_first;
      res_late  <= diff_late;
    end
  end

  assign e_res_o = {res_late, res_first, res_last, res_valid, res_data};

endmodule

// ============================================================================
// area_window_cosim_tb.sv : random co-simulation of window and fit units
// ============================================================================

module area_window_cosim_tb;
  import rrc_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [FIT_W-1:0]           fit_bus;
  logic [CFG_W-1:0]           cfg_bus;
  logic [1:0]                 buffer_full;
  logic                       frame_valid;
  logic [HEIGHT_W-1:0]        frame_height;
  logic [PIXELS*COV_W-1:0]    cover_word;
  logic                       camera_accept;
  logic                       camera_start;
  logic                       camera_tuser_drop;

  // --------------------------------------------------------------------------
  // Release 1.1 units
  // --------------------------------------------------------------------------
  logic                       old_refresh_valid;
  logic [SX_W-1:0]            old_refresh_sx;
  logic [SY_W-1:0]            old_refresh_sy;
  logic [SXX_W-1:0]           old_refresh_sxx;
  logic [SXY_W-1:0]           old_refresh_sxy;
  logic [N_W-1:0]             old_refresh_n;
  logic [7:0]                 old_refresh_region;
  logic                       old_refresh_parity;
  logic [UPD_W-1:0]           old_update_bus;
  logic [UPD_W-1:0]           old_update_west;
  logic [1:0]                 old_buffer_release;
  logic                       old_late_abort;
  logic                       old_frame_take;
  logic                       old_cover_request;
  logic                       old_cover_buffer;
  logic [7:0]                 old_cover_address;
  logic                       old_camera_primed;
  logic [HEIGHT_W-1:0]        old_camera_height;
  logic                       old_camera_late;
  logic [REF_W-1:0]           old_ref_bus;

  rrc_fit_sums_old u_old_sums (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fit_bus (fit_bus),
    .refresh_valid (old_refresh_valid), .refresh_sx (old_refresh_sx), .refresh_sy (old_refresh_sy),
    .refresh_sxx (old_refresh_sxx), .refresh_sxy (old_refresh_sxy), .refresh_n (old_refresh_n),
    .refresh_region (old_refresh_region), .refresh_parity (old_refresh_parity)
  );

  rrc_fit_solve_old u_old_solve (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .refresh_valid (old_refresh_valid), .refresh_sx (old_refresh_sx), .refresh_sy (old_refresh_sy),
    .refresh_sxx (old_refresh_sxx), .refresh_sxy (old_refresh_sxy), .refresh_n (old_refresh_n),
    .refresh_region (old_refresh_region), .refresh_parity (old_refresh_parity),
    .update_bus (old_update_bus)
  );

  rrc_window_old u_old_window (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .buffer_full (buffer_full), .buffer_release (old_buffer_release), .late_abort (old_late_abort),
    .frame_valid (frame_valid), .frame_height (frame_height), .frame_take (old_frame_take),
    .cover_request (old_cover_request), .cover_buffer (old_cover_buffer),
    .cover_address (old_cover_address), .cover_word (cover_word),
    .camera_accept (camera_accept), .camera_start (camera_start),
    .camera_tuser_drop (camera_tuser_drop), .camera_primed (old_camera_primed),
    .camera_height (old_camera_height), .camera_late (old_camera_late),
    .cfg_bus (cfg_bus), .update_bus (old_update_west), .ref_bus (old_ref_bus)
  );

  // --------------------------------------------------------------------------
  // Units under check
  // --------------------------------------------------------------------------
  logic                       new_refresh_valid;
  logic [SX_W-1:0]            new_refresh_sx;
  logic [SY_W-1:0]            new_refresh_sy;
  logic [SXX_W-1:0]           new_refresh_sxx;
  logic [SXY_W-1:0]           new_refresh_sxy;
  logic [N_W-1:0]             new_refresh_n;
  logic [7:0]                 new_refresh_region;
  logic                       new_refresh_parity;
  logic [UPD_W-1:0]           new_update_bus;
  logic [UPD_W-1:0]           new_update_west;
  logic [1:0]                 new_buffer_release;
  logic                       new_late_abort;
  logic                       new_frame_take;
  logic                       new_cover_request;
  logic                       new_cover_buffer;
  logic [7:0]                 new_cover_address;
  logic                       new_camera_primed;
  logic [HEIGHT_W-1:0]        new_camera_height;
  logic                       new_camera_late;
  logic [REF_W-1:0]           new_ref_bus;

  rrc_fit_sums u_new_sums (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .fit_bus (fit_bus),
    .refresh_valid (new_refresh_valid), .refresh_sx (new_refresh_sx), .refresh_sy (new_refresh_sy),
    .refresh_sxx (new_refresh_sxx), .refresh_sxy (new_refresh_sxy), .refresh_n (new_refresh_n),
    .refresh_region (new_refresh_region), .refresh_parity (new_refresh_parity)
  );

  rrc_fit_solve u_new_solve (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .refresh_valid (new_refresh_valid), .refresh_sx (new_refresh_sx), .refresh_sy (new_refresh_sy),
    .refresh_sxx (new_refresh_sxx), .refresh_sxy (new_refresh_sxy), .refresh_n (new_refresh_n),
    .refresh_region (new_refresh_region), .refresh_parity (new_refresh_parity),
    .update_bus (new_update_bus)
  );

  rrc_window u_new_window (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .buffer_full (buffer_full), .buffer_release (new_buffer_release), .late_abort (new_late_abort),
    .frame_valid (frame_valid), .frame_height (frame_height), .frame_take (new_frame_take),
    .cover_request (new_cover_request), .cover_buffer (new_cover_buffer),
    .cover_address (new_cover_address), .cover_word (cover_word),
    .camera_accept (camera_accept), .camera_start (camera_start),
    .camera_tuser_drop (camera_tuser_drop), .camera_primed (new_camera_primed),
    .camera_height (new_camera_height), .camera_late (new_camera_late),
    .cfg_bus (cfg_bus), .update_bus (new_update_west), .ref_bus (new_ref_bus)
  );

  // --------------------------------------------------------------------------
  // Update bus through the four tiles
  // --------------------------------------------------------------------------
  logic [UPD_W-1:0] old_update_chain [TILES];
  logic [UPD_W-1:0] new_update_chain [TILES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TILES; k++) begin
        old_update_chain[k][UPD_VALID] <= 1'b0;
        new_update_chain[k][UPD_VALID] <= 1'b0;
      end
    end else begin
      old_update_chain[0] <= old_update_bus;
      new_update_chain[0] <= new_update_bus;
      for (int k = 1; k < TILES; k++) begin
        old_update_chain[k] <= old_update_chain[k-1];
        new_update_chain[k] <= new_update_chain[k-1];
      end
    end
  end

  assign old_update_west = old_update_chain[TILES-1];
  assign new_update_west = new_update_chain[TILES-1];

  // --------------------------------------------------------------------------
  // Random inputs
  // --------------------------------------------------------------------------
  // Fit beats come in rows of 256 with random gaps and frame starts. The
  // camera side accepts only against a credit and starts only a frame that
  // is waiting, as the camera input does.
  int unsigned cycles;
  int unsigned seed;
  int unsigned beat;

  function automatic logic chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic drive();
    logic beat_valid;
    beat_valid = chance(60);
    fit_bus = '0;
    for (int k = 0; k < FIT_VALID; k += 32) begin
      fit_bus[k +: 32] = $urandom;
    end
    fit_bus[FIT_VALID] = beat_valid;
    fit_bus[FIT_FIRST] = beat_valid && beat == 0 && chance(20);
    fit_bus[FIT_LAST]  = beat_valid && beat == 255;
    if (beat_valid) begin
      beat = (beat + 1) % 256;
    end

    cfg_bus = '0;
    cfg_bus[CFG_DATA_W-1:0]               = CFG_DATA_W'($urandom);
    cfg_bus[CFG_ADDR_LSB +: CFG_ADDR_W]   = chance(50) ? CFG_ADDR_W'(CFG_INIT_GAIN + $urandom % 2)
                                                        : CFG_ADDR_W'($urandom);
    cfg_bus[CFG_VALID]                    = chance(5);

    buffer_full       = {chance(90), chance(90)};
    frame_valid       = chance(30);
    frame_height      = HEIGHT_W'(8 + $urandom % 6);
    cover_word        = {$urandom, $urandom};
    camera_accept     = chance(70) && u_old_window.credit != 4'd0;
    camera_start      = chance(3) && u_old_window.u_sequencer.current_valid
                        && !u_old_window.u_sequencer.current_camera;
    camera_tuser_drop = !camera_start && chance(1);
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  // Every output is compared on every cycle, except the update data, which
  // is compared in the cycle of its valid and the two cycles after, when the
  // gain table reads it.
  int unsigned errors;
  int unsigned updates;
  int unsigned issues;
  int unsigned held;
  int unsigned aborts;
  int unsigned frames;
  logic [2:0]  update_window;

  task automatic compare(input string name, input logic [511:0] old_value, input logic [511:0] new_value);
    if (old_value !== new_value) begin
      errors++;
      if (errors <= 10) begin
        $display("area-window-cosim: cycle %0d %s differs: %h against %h", cycles, name, old_value, new_value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      compare("refresh_valid",  512'(old_refresh_valid),  512'(new_refresh_valid));
      compare("refresh_sx",     512'(old_refresh_sx),     512'(new_refresh_sx));
      compare("refresh_sy",     512'(old_refresh_sy),     512'(new_refresh_sy));
      compare("refresh_sxx",    512'(old_refresh_sxx),    512'(new_refresh_sxx));
      compare("refresh_sxy",    512'(old_refresh_sxy),    512'(new_refresh_sxy));
      compare("refresh_n",      512'(old_refresh_n),      512'(new_refresh_n));
      compare("refresh_region", 512'(old_refresh_region), 512'(new_refresh_region));
      compare("refresh_parity", 512'(old_refresh_parity), 512'(new_refresh_parity));
      compare("update_valid",   512'(old_update_bus[UPD_VALID]), 512'(new_update_bus[UPD_VALID]));
      update_window = {update_window[1:0], old_update_bus[UPD_VALID]};
      if (|update_window) begin
        compare("update_data", 512'(old_update_bus[UPD_VALID-1:0]), 512'(new_update_bus[UPD_VALID-1:0]));
      end
      compare("buffer_release", 512'(old_buffer_release), 512'(new_buffer_release));
      compare("late_abort",     512'(old_late_abort),     512'(new_late_abort));
      compare("frame_take",     512'(old_frame_take),     512'(new_frame_take));
      compare("cover_request",  512'(old_cover_request),  512'(new_cover_request));
      compare("cover_buffer",   512'(old_cover_buffer),   512'(new_cover_buffer));
      compare("cover_address",  512'(old_cover_address),  512'(new_cover_address));
      compare("camera_primed",  512'(old_camera_primed),  512'(new_camera_primed));
      compare("camera_height",  512'(old_camera_height),  512'(new_camera_height));
      compare("camera_late",    512'(old_camera_late),    512'(new_camera_late));
      compare("ref_bus",        512'(old_ref_bus),        512'(new_ref_bus));
      updates += 32'(old_update_bus[UPD_VALID]);
      issues  += 32'(old_ref_bus[REF_VALID]);
      held    += 32'(u_old_window.u_gain_table.hold_valid);
      aborts  += 32'(old_late_abort);
      frames  += 32'(old_frame_take);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int unsigned limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors        = 0;
    updates       = 0;
    issues        = 0;
    held          = 0;
    aborts        = 0;
    frames        = 0;
    beat          = 0;
    update_window = '0;
    rst_n         = 1'b0;
    drive();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycles = 0; cycles < limit; cycles++) begin
      @(posedge clk);
      #1 drive();
    end
    if (errors == 0 && updates > 0 && issues > 0 && held > 0 && aborts > 0) begin
      $display("area-window-cosim: PASS %0d cycles, seed %0d, %0d frames, %0d late aborts, %0d windows, %0d updates, %0d held",
               limit, seed, frames, aborts, issues, updates, held);
    end else begin
      $display("area-window-cosim: FAIL %0d differences in %0d cycles, seed %0d, %0d updates, %0d windows",
               errors, limit, seed, updates, issues);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Memory models, a read holds its data until the next read
// ----------------------------------------------------------------------------
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
  input  logic        A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN,
  input  logic        B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  B_ADDR, B_BIST_ADDR,
  input  logic [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output logic [31:0] B_DOUT
);
  logic [31:0] memory [256];

  assign A_DOUT = '0;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= A_DIN;
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) B_DOUT <= memory[B_ADDR];
  end
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
  input  logic        A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR,
  input  logic [47:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [47:0] A_DOUT
);
  logic [47:0] memory [256];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) memory[A_ADDR] <= A_DIN;
    if (A_MEN && A_REN) A_DOUT <= memory[A_ADDR];
  end
endmodule

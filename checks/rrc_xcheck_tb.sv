// ============================================================================
// rrc_xcheck_tb.sv : four-state check of the macro's outputs
// ============================================================================

`timescale 1ns / 1ps

module rrc_xcheck_tb;

  localparam real PERIOD_NS   = 6.45;
  localparam int  HEIGHT      = 8;
  localparam int  ROW_BEATS   = 256;
  localparam int  CAMERA_WAIT = 900;
  localparam int  DRAIN       = 100;
  localparam int  TIMEOUT     = 20000;
  localparam int  REPORTS     = 10;

  // ---------------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------------
  logic          clk_px = 1'b0;
  logic          rst_n;
  logic [79:0]   s_cam_tdata;
  logic          s_cam_tvalid;
  logic          s_cam_tlast;
  logic          s_cam_tuser;
  logic [63:0]   s_ref_tdata;
  logic          s_ref_tvalid;
  logic          s_ref_tlast;
  logic          s_ref_tready;
  logic [7:0]    scan_out;
  logic [103:0]  m_res_tdata;
  logic          m_res_tvalid;
  logic          m_res_tlast;
  logic [1:0]    m_res_tuser;

  always #(PERIOD_NS / 2.0) clk_px = ~clk_px;

  rrc_top dut (
    .clk_px       (clk_px),
    .rst_n        (rst_n),
    .s_cam_tdata  (s_cam_tdata),
    .s_cam_tvalid (s_cam_tvalid),
    .s_cam_tlast  (s_cam_tlast),
    .s_cam_tuser  (s_cam_tuser),
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tlast  (s_ref_tlast),
    .s_ref_tready (s_ref_tready),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tuser  (m_res_tuser)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  int cycle;
  int checked;
  int unknown;
  int results;
  int release_cycle = -1;

  // The synchronized reset rises two edges after rst_n, as the macro's
  // reset synchronizer makes it, and every output must be known from the
  // falling edge that follows, the result data whenever it is valid. In a
  // netlist scan_out is the last register of each chain, which holds data
  // that no reset clears, so XCHECK_NETLIST leaves it out.
  logic [1:0] reset_sync;
  logic       reset_n;

  always @(posedge clk_px or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync <= 2'b00;
    end else begin
      reset_sync <= {reset_sync[0], 1'b1};
    end
  end

  assign reset_n = reset_sync[1];

`ifdef XCHECK_NETLIST
  wire [7:0] scan_checked = '0;
`else
  wire [7:0] scan_checked = scan_out;
`endif

  always @(negedge clk_px) begin
    cycle <= cycle + 1;
    if (release_cycle < 0 && reset_n === 1'b1) begin
      release_cycle <= cycle;
    end
    if (reset_n === 1'b1) begin
      checked <= checked + 1;
      if (m_res_tvalid === 1'b1) begin
        results <= results + 1;
      end
      if ($isunknown({s_ref_tready, m_res_tvalid, m_res_tlast, m_res_tuser, scan_checked}) ||
          (m_res_tvalid === 1'b1 && $isunknown(m_res_tdata))) begin
        unknown <= unknown + 1;
        if (unknown < REPORTS) begin
          $error("xcheck: cycle %0d: s_ref_tready %b m_res_tvalid %b m_res_tlast %b m_res_tuser %b scan_out %b data %h",
                 cycle, s_ref_tready, m_res_tvalid, m_res_tlast, m_res_tuser, scan_checked, m_res_tdata);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] config_record(input int address, input int data);
    return {2'b11, 6'(address), 8'd0, 16'(data)};
  endfunction

  function automatic logic [31:0] frame_record(input int height);
    return {2'b10, 18'd0, 12'(height)};
  endfunction

  function automatic logic [31:0] span_record(input int subrow, input int first, input int last);
    return {2'b01, 2'(subrow), 2'b00, 13'(first), 13'(last)};
  endfunction

  // One reference beat, held until it is taken
  task automatic send_reference(input logic [31:0] record0, input logic [31:0] record1, input logic last);
    s_ref_tdata  <= {record1, record0};
    s_ref_tvalid <= 1'b1;
    s_ref_tlast  <= last;
    @(posedge clk_px);
    while (s_ref_tready !== 1'b1) begin
      @(posedge clk_px);
    end
    s_ref_tvalid <= 1'b0;
    s_ref_tlast  <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reference stream
  // ---------------------------------------------------------------------------
  // Kernel centre tap, thresholds and the initial pair, then one frame with
  // two spans in every row slot
  initial begin : reference
    s_ref_tdata  = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast  = 1'b0;
    wait (release_cycle >= 0);
    repeat (20) @(posedge clk_px);

    send_reference(config_record(12, 4095), config_record(25, 40), 1'b0);
    send_reference(config_record(26, 40), config_record(27, 512), 1'b0);
    send_reference(config_record(28, 0), 32'd0, 1'b0);

    for (int row = 0; row < HEIGHT; row++) begin
      send_reference(row == 0 ? frame_record(HEIGHT) : span_record(row % 4, 64 * row, 64 * row + 200),
                     span_record((row + 1) % 4, 1000 + 16 * row, 1800), 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Camera stream and end of run
  // ---------------------------------------------------------------------------
  initial begin : camera
    rst_n        = 1'b0;
    s_cam_tdata  = '0;
    s_cam_tvalid = 1'b0;
    s_cam_tlast  = 1'b0;
    s_cam_tuser  = 1'b0;
    repeat (5) @(posedge clk_px);
    @(negedge clk_px);
    rst_n = 1'b1;

    wait (release_cycle >= 0);
    repeat (CAMERA_WAIT) @(posedge clk_px);

    for (int beat = 0; beat < HEIGHT * ROW_BEATS; beat++) begin
      s_cam_tdata  <= {8{10'(100 + beat % 512)}};
      s_cam_tvalid <= 1'b1;
      s_cam_tlast  <= (beat % ROW_BEATS) == ROW_BEATS - 1;
      s_cam_tuser  <= beat == 0;
      @(posedge clk_px);
    end
    s_cam_tvalid <= 1'b0;
    s_cam_tlast  <= 1'b0;
    s_cam_tuser  <= 1'b0;

    repeat (DRAIN) @(posedge clk_px);
    $display("xcheck: %0d cycles checked from cycle %0d, %0d results, %0d with an unknown output",
             checked, release_cycle, results, unknown);
    if (unknown != 0 || checked == 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

  initial begin : watchdog
    repeat (TIMEOUT) @(posedge clk_px);
    $fatal(1, "xcheck: FAIL, no end after %0d cycles", TIMEOUT);
  end

endmodule

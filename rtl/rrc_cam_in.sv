// ============================================================================
// rrc_cam_in.sv : camera input registers and camera frame acceptance
// ============================================================================

module rrc_cam_in
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Camera stream
  input  logic [CAM_PIX_W-1:0] s_cam_tdata,
  input  logic                s_cam_tvalid,
  input  logic                s_cam_tlast,
  input  logic                s_cam_tuser,

  // Pairing with the reference side
  input  logic                camera_primed,
  input  logic [HEIGHT_W-1:0] camera_height,
  output logic                camera_accept,
  output logic                camera_start,
  output logic                camera_tuser_drop,

  // To tile 0
  output logic [CAM_W-1:0]    cam_bus
);

  // --------------------------------------------------------------------------
  // Input register at the west edge
  // --------------------------------------------------------------------------
  logic [CAM_PIX_W-1:0] input_data;
  logic                 input_valid;
  logic                 input_last;
  logic                 input_user;

  always_ff @(posedge clk) begin
    input_data <= s_cam_tdata;
    input_last <= s_cam_tlast;
    input_user <= s_cam_tuser;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_cam_tvalid;
    end
  end

  // --------------------------------------------------------------------------
  // Camera frame acceptance
  // --------------------------------------------------------------------------
  logic                frame_active;
  logic [7:0]          column;
  logic [HEIGHT_W-1:0] rows_left;
  logic                frame_begin;
  logic                user_drop;
  logic                row_end;

  assign frame_begin   = input_valid & input_user & ~frame_active & camera_primed;
  assign user_drop     = input_valid & input_user & ~frame_active & ~camera_primed;
  assign camera_accept = (input_valid & frame_active) | frame_begin;
  assign row_end       = input_valid & frame_active & (column == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      column       <= '0;
    end else if (frame_begin) begin
      frame_active <= 1'b1;
      column       <= 8'd1;
    end else if (input_valid && frame_active) begin
      column <= column + 8'd1;
      if (column == 8'd255 && rows_left == 1) begin
        frame_active <= 1'b0;
      end
    end
  end

  // The row count changes only at a frame's first beat and a row's last
  // beat, and its clock opens for those beats alone
  logic [HEIGHT_W-1:0] rows_next;
  logic                rows_clk;

  always_comb begin
    rows_next = rows_left;
    if (frame_begin) begin
      rows_next = camera_height;
    end else if (row_end) begin
      rows_next = rows_left - 1'b1;
    end
  end

  rrc_clock_gate u_gate_rows (
    .clk       (clk),
    .enable    (frame_begin | row_end),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else begin
      rows_left <= rows_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      rows_held : assert (!$past(rst_n) || rows_left == $past(rows_next));
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline register near tile 0
  // --------------------------------------------------------------------------
  logic [CAM_PIX_W-1:0] pipe_data;
  logic                 pipe_valid;
  logic                 pipe_first;
  logic                 pipe_last;
  logic                 pipe_drop;

  always_ff @(posedge clk) begin
    pipe_data <= input_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      pipe_first <= 1'b0;
      pipe_last  <= 1'b0;
      pipe_drop  <= 1'b0;
    end else begin
      pipe_valid <= camera_accept;
      pipe_first <= frame_begin;
      pipe_last  <= camera_accept & input_last;
      pipe_drop  <= user_drop;

      height_legal : assert (!frame_begin || camera_height >= 8);
    end
  end

  assign cam_bus[CAM_PIX_W-1:0] = pipe_data;
  assign cam_bus[CAM_VALID]     = pipe_valid;
  assign cam_bus[CAM_FIRST]     = pipe_first;
  assign cam_bus[CAM_LAST]      = pipe_last;

  assign camera_start      = pipe_first;
  assign camera_tuser_drop = pipe_drop;

endmodule

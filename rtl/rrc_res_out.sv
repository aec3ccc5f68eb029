// ============================================================================
// rrc_res_out.sv : east result capture, output and ready registers
// ============================================================================

module rrc_res_out
  import rrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [RES_W-1:0]       result_bus,
  input  logic                   camera_late,
  input  logic                   ref_ready_next,
  output logic [RES_DATA_W-1:0]  m_res_tdata,
  output logic                   m_res_tvalid,
  output logic                   m_res_tlast,
  output logic [1:0]             m_res_tuser,
  output logic                   s_ref_tready
);

  // ---------------------------------------------------------------------------
  // East capture register
  // ---------------------------------------------------------------------------
  logic                   capture_valid;
  logic                   capture_last;
  logic                   capture_first;
  logic                   capture_late;
  logic [RES_DATA_W-1:0]  capture_data;
  logic                   capture_clk;
  logic                   frame_late;
  logic                   result_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= result_bus[RES_VALID];
    end
  end

  rrc_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (result_bus[RES_VALID]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // The drop mark of a camera frame joins its results here. It is held from
  // the frame's first result on, because the next frame can start and take
  // a new mark before the last result of this one has arrived.
  assign result_late = result_bus[RES_LATE] | (result_bus[RES_FIRST] ? camera_late : frame_late);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_last  <= 1'b0;
      capture_first <= 1'b0;
      capture_late  <= 1'b0;
      frame_late    <= 1'b0;
    end else begin
      capture_last  <= result_bus[RES_LAST];
      capture_first <= result_bus[RES_FIRST];
      capture_late  <= result_late;
      if (result_bus[RES_FIRST]) begin
        frame_late <= camera_late;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_data <= result_bus[RES_DATA_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic  output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
    end else begin
      m_res_tvalid <= capture_valid;
    end
  end

  rrc_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tlast <= 1'b0;
      m_res_tuser <= 2'b00;
    end else begin
      m_res_tlast <= capture_last;
      m_res_tuser <= {capture_late, capture_first};
    end
  end

  always_ff @(posedge output_clk) begin
    m_res_tdata <= capture_data;
  end

  // ---------------------------------------------------------------------------
  // Reference ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_ref_tready <= 1'b0;
    end else begin
      s_ref_tready <= ref_ready_next;
    end
  end

endmodule

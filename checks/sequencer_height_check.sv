// ============================================================================
// sequencer_height_check.sv : next frame's height loaded when it is taken
// ============================================================================

// The reader takes the next frame's header in the last pass of the current
// frame, and from then on the next frame's passes count from its own height.
// frame_take rises in the cycle after the pass start that takes the header,
// and the header stays in the renderer's mailbox until then, so in that
// cycle the height held for the next frame must equal the mailbox's. A take
// with no frame in progress loads the current frame's height instead, and
// leaves next_valid low. The
// check is bound to the window sequencer. No port shows the height held
// between the take and the next frame's first pass, since the renderer holds
// the following header back until the next frame's rows are complete.
module sequencer_height_check
  import rrc_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                frame_take,
  input logic                next_valid,
  input logic [HEIGHT_W-1:0] frame_height,
  input logic [HEIGHT_W-1:0] next_height
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_take === 1'b1 && next_valid === 1'b1)
      next_height_taken : assert (next_height === frame_height);
  end

endmodule

bind rrc_window_sequencer sequencer_height_check sequencer_height (
  .clk          (clk),
  .rst_n        (rst_n),
  .frame_take   (frame_take),
  .next_valid   (next_valid),
  .frame_height (frame_height),
  .next_height  (next_height)
);

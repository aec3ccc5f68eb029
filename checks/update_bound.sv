// ============================================================================
// update_bound.sv : invariants and stream rules of the update bound proof
// ============================================================================

module rrc_update_bound (
  input  logic        clk_px,
  input  logic        rst_n,
  input  logic        s_cam_tvalid,
  input  logic        s_cam_tlast,
  input  logic        s_cam_tuser,
  input  logic        frame_valid,
  input  logic [11:0] frame_height
);

  localparam int REF_AHEAD = 12;
  localparam int DEPTH     = 6;

  // Bounds in camera beats between an update's region and the camera
  localparam int HOLD_BOUND   = 32;
  localparam int FIT_BOUND    = 52;
  localparam int OFFSET_BOUND = 68;
  localparam int UPDATE_BOUND = 80;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  logic        reset_n;
  logic        frame_active;
  logic [7:0]  column;
  logic        camera_accept;
  logic        camera_start;
  logic        camera_primed;
  logic [3:0]  prime_count;
  logic [11:0] rows_left;
  logic [3:0]  credit;
  logic [2:0]  outstanding;
  logic        pop;
  logic [11:0] head;
  logic [3:0]  delay_valid;
  logic [2:0]  read_index;
  logic [2:0]  enter_index;
  logic [2:0]  write_index;
  logic [2:0]  fill;
  logic [11:0] step0, step1, step2, step3, step4, step5;
  logic        pass_run;
  logic [8:0]  pass_word;
  logic        pass_windows;
  logic [12:0] pass_rows_left;
  logic [1:0]  pass_low;
  logic        pass_toggle;
  logic [9:0]  pass_now;
  logic [9:0]  pass_before;
  logic        current_valid;
  logic        current_camera;
  logic [11:0] current_height;
  logic        next_valid;
  logic [11:0] next_height;
  logic [7:0]  beat_count;
  logic        hold_valid;
  logic [7:0]  hold_region;
  logic        gain_busy;
  logic [7:0]  fit_region;
  logic        offset_busy;
  logic [7:0]  offset_region;
  logic        update_valid;
  logic [7:0]  update_region;
  logic        read_enable;
  logic [7:0]  read_region;
`ifdef MUTANT
  logic [`TABLE_BITS-1:0] table_reference;
  logic [`TABLE_BITS-1:0] table_mutant;
  logic [`STATE_BITS-1:0] state_reference;
  logic [`STATE_BITS-1:0] state_mutant;
`endif

  rrc_top_model u_model (
    .clk_px                (clk_px),
    .rst_n                 (rst_n),
    .s_cam_tvalid          (s_cam_tvalid),
    .s_cam_tlast           (s_cam_tlast),
    .s_cam_tuser           (s_cam_tuser),
    .u_render_frame_valid  (frame_valid),
    .u_render_frame_height (frame_height),
    .probe_reset_n         (reset_n),
    .probe_frame_active    (frame_active),
    .probe_column          (column),
    .probe_camera_accept   (camera_accept),
    .probe_camera_start    (camera_start),
    .probe_camera_primed   (camera_primed),
    .probe_prime_count     (prime_count),
    .probe_rows_left       (rows_left),
    .probe_credit          (credit),
    .probe_outstanding     (outstanding),
    .probe_pop             (pop),
    .probe_head            (head),
    .probe_delay_valid     (delay_valid),
    .probe_read_index      (read_index),
    .probe_enter_index     (enter_index),
    .probe_write_index     (write_index),
    .probe_fill            (fill),
    .probe_step0           (step0),
    .probe_step1           (step1),
    .probe_step2           (step2),
    .probe_step3           (step3),
    .probe_step4           (step4),
    .probe_step5           (step5),
    .probe_pass_run        (pass_run),
    .probe_pass_word       (pass_word),
    .probe_pass_windows    (pass_windows),
    .probe_pass_rows_left  (pass_rows_left),
    .probe_pass_low        (pass_low),
    .probe_pass_toggle     (pass_toggle),
    .probe_pass_now        (pass_now),
    .probe_pass_before     (pass_before),
    .probe_current_valid   (current_valid),
    .probe_current_camera  (current_camera),
    .probe_current_height  (current_height),
    .probe_next_valid      (next_valid),
    .probe_next_height     (next_height),
    .probe_beat_count      (beat_count),
    .probe_hold_valid      (hold_valid),
    .probe_hold_region     (hold_region),
    .probe_gain_busy       (gain_busy),
    .probe_fit_region      (fit_region),
    .probe_offset_busy     (offset_busy),
    .probe_offset_region   (offset_region),
    .probe_update_valid    (update_valid),
    .probe_update_region   (update_region),
    .probe_read_enable     (read_enable),
`ifdef MUTANT
    .probe_table_reference (table_reference),
    .probe_table_mutant    (table_mutant),
    .probe_state_reference (state_reference),
    .probe_state_mutant    (state_mutant),
`endif
    .probe_read_region     (read_region)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // rst_n is low in the first cycle and free after it
  logic started = 1'b0;

  always @(posedge clk_px) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Camera stream rule
  // --------------------------------------------------------------------------
  // A row is 256 beats and s_cam_tuser marks beat 0 of a frame, coming only
  // after a whole row. Beats count from the first with s_cam_tuser, and
  // resets of the macro do not stop the camera. s_cam_tlast may come on any
  // beat or on none (specification, section 4.1).
  logic       in_step  = 1'b0;
  logic [7:0] position = 8'd0;
  logic [7:0] beat;
  logic       in_step_before  = 1'b0;
  logic [7:0] position_before = 8'd0;

  assign beat = s_cam_tuser ? 8'd0 : position;

  always @(posedge clk_px) begin
    in_step_before  <= in_step;
    position_before <= position;
    if (s_cam_tvalid && (in_step || s_cam_tuser)) begin
      in_step  <= 1'b1;
      position <= beat + 8'd1;
    end
  end

  always @(*) begin
    if (s_cam_tvalid && s_cam_tuser && in_step) begin
      assume (position == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Reference frame rule
  // --------------------------------------------------------------------------
  // A frame start record gives a height of 8 to 4095 rows, which the
  // renderer passes on unchanged
  always @(*) begin
    if (frame_valid) begin
      assume (frame_height >= 12'd8);
    end
  end

  // --------------------------------------------------------------------------
  // Camera position
  // --------------------------------------------------------------------------
  // Accepted beats fill whole rows, so the column of the next accepted beat
  // is also the count of accepted beats modulo 256. The fit sums see a beat
  // eight cycles after it is accepted.
  logic [7:0]  accepted;
  logic [63:0] accepted_history = 64'd0;
  logic [7:0]  accepted_last;
  logic [7:0]  accepted_fit;

  assign accepted = frame_active ? column : 8'd0;

  always @(posedge clk_px) begin
    if (!reset_n) begin
      accepted_history <= 64'd0;
    end else begin
      accepted_history <= {accepted_history[55:0], accepted};
    end
  end

  assign accepted_last = accepted_history[7:0];
  assign accepted_fit  = accepted_history[63:56];

  // Region at most bound beats behind the camera, one cycle back
  function automatic within(input [7:0] region, input integer bound);
    reg [7:0] behind;
    begin
      behind = accepted_last - region;
      within = behind >= 8'd1 && behind <= bound;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Window steps
  // --------------------------------------------------------------------------
  // The next window to leave the queue has region accepted + credit, and
  // the queue and the sequencer hold the following ones in order.
  function automatic [7:0] step_region(input [11:0] step);
    step_region = (!step[11] || step[10:3] == 8'd0) ? 8'd255 : step[10:3] - 8'd1;
  endfunction

  function automatic [11:0] slot_step(input integer index);
    case (index)
      0:       slot_step = step0;
      1:       slot_step = step1;
      2:       slot_step = step2;
      3:       slot_step = step3;
      4:       slot_step = step4;
      default: slot_step = step5;
    endcase
  endfunction

  logic [7:0]  next_window;
  logic [7:0]  queued_region [DEPTH];
  logic        queued_issue [DEPTH];
  logic        queued [DEPTH];
  logic        queued_first [DEPTH];
  logic [7:0]  expected [DEPTH+1];
  logic [7:0]  sequencer_region;
  logic [3:0]  in_flight;

  assign next_window = accepted + credit;

  integer j;
  reg [11:0] entry;

  always @(*) begin
    expected[0] = next_window;
    for (j = 0; j < DEPTH; j = j + 1) begin
      entry            = slot_step((read_index + j) % DEPTH);
      queued[j]        = j < outstanding;
      queued_region[j] = step_region(entry);
      queued_issue[j]  = entry[1];
      queued_first[j]  = queued[j] && entry[11] && entry[10:3] == 8'd1 &&
                         ((entry[2] == pass_toggle) ? pass_now[0] : pass_before[0]);
      expected[j+1]    = expected[j] + (queued[j] && queued_issue[j]);
    end
    sequencer_region = (pass_run && pass_windows) ? (pass_word[8] ? 8'd255 : pass_word[7:0] - 8'd1) : 8'd0;
    in_flight = 4'd0 + delay_valid[0] + delay_valid[1] + delay_valid[2] + delay_valid[3];
  end

  // --------------------------------------------------------------------------
  // Camera frame against the window passes
  // --------------------------------------------------------------------------
  // Pass R of a frame of H rows issues the windows of row R - 2, and the
  // sequencer counts H - R. While the camera frame runs and its windows
  // are still entering, the beats left equal the windows entered and not
  // yet taken (credit and queue) plus the windows still to enter. After its
  // last window has entered, the windows of the next frame that entered
  // come on top. The lead, credit and queue, stays at 5 or more, so a beat
  // always finds a window whose coverage word has returned.
  integer beats_left;
  integer windows_left;
  integer windows_entered;
  integer lead;
  integer pass_index;
  logic [7:0] queued_windows;
  logic   in_pass;
  logic   camera_pass;
  logic   next_pass;
  logic   primed_any;
  logic   primed_wait;
  logic [3:0] since_last = 4'd0;

  always @(*) begin
    beats_left      = frame_active ? 256 * rows_left - column : 0;
    in_pass         = current_valid && pass_run && pass_windows;
    camera_pass     = frame_active && (current_camera || camera_start) && in_pass;
    next_pass       = in_pass && !current_camera;
    windows_entered = 256 * ($signed({1'b0, current_height}) - $signed(pass_rows_left) - 2) + $signed({1'b0, pass_word}) - 1;
    windows_left    = 256 * ($signed(pass_rows_left) + 2) - $signed({1'b0, pass_word}) + 1;
    queued_windows  = expected[DEPTH] - expected[0];
    lead            = credit + queued_windows;
    pass_index      = $signed({1'b0, current_height}) - $signed(pass_rows_left);
    primed_any      = camera_primed || prime_count != 4'd0;
    primed_wait     = !frame_active && primed_any;
  end

  // Cycles since the camera frame's last window entered
  always @(posedge clk_px) begin
    if (camera_pass) begin
      since_last <= 4'd0;
    end else if (since_last != 4'd8) begin
      since_last <= since_last + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  always @(posedge clk_px) begin
    if (started && reset_n) begin
      // Camera input against the stream rule
      camera_in_step   : assert (!frame_active || (in_step_before && column == position_before));
      camera_rows      : assert (!frame_active || rows_left != 12'd0);
      camera_begin     : assert (!camera_start || (frame_active && column == 8'd1 && rows_left == current_height &&
                                                   current_valid && !current_camera));
      current_height_8 : assert (!current_valid || current_height >= 12'd8);
      next_height_8    : assert (!next_valid || next_height >= 12'd8);
      pass_rows        : assert (!current_valid ||
                                 ($signed(pass_rows_left) >= -1 &&
                                  $signed(pass_rows_left) <= $signed({1'b0, current_height}) -
                                                             ((pass_run && pass_windows) ? 2 : 0)));

      // Window queue
      outstanding_max  : assert (outstanding <= DEPTH);
      queue_indices    : assert (read_index < DEPTH && enter_index < DEPTH && write_index < DEPTH);
      queue_entered    : assert (enter_index == (read_index + outstanding) % DEPTH);
      queue_written    : assert (write_index == (read_index + fill) % DEPTH);
      queue_fill       : assert ({1'b0, fill} + in_flight == {1'b0, outstanding});
      pass_current     : assert (!pass_run || current_valid);
      camera_passes    : assert (!(current_valid && current_camera) || pass_index >= 2);
      camera_height    : assert (!(frame_active && current_valid && current_camera) || rows_left <= current_height);
      pass_waiting     : assert (!current_valid || pass_run || !pass_windows);
      pass_low_index   : assert (!current_valid || pass_low == ((pass_index >= 3) ? 2'd3 : pass_index[1:0]));
      pass_first_index : assert (current_valid ? (pass_now[0] == (pass_index == 2) && (!pass_before[0] || pass_index == 3))
                                                 : !pass_now[0]);
      pass_windows_low : assert (!current_valid || pass_windows == (pass_index >= 2));
      pass_store_rows  : assert (!current_valid || pass_windows ||
                                 $signed(pass_rows_left) >= $signed({1'b0, current_height}) - 1);
      pass_word_range  : assert (!pass_run || (pass_word != 9'd0 && pass_word <= 9'd256 &&
                                               (pass_windows || pass_word <= 9'd255)));
      queue_order_0    : assert (!(queued[0] && queued_issue[0]) || queued_region[0] == expected[0]);
      queue_order_1    : assert (!(queued[1] && queued_issue[1]) || queued_region[1] == expected[1]);
      queue_order_2    : assert (!(queued[2] && queued_issue[2]) || queued_region[2] == expected[2]);
      queue_order_3    : assert (!(queued[3] && queued_issue[3]) || queued_region[3] == expected[3]);
      queue_order_4    : assert (!(queued[4] && queued_issue[4]) || queued_region[4] == expected[4]);
      queue_order_5    : assert (!(queued[5] && queued_issue[5]) || queued_region[5] == expected[5]);
      sequencer_order  : assert (sequencer_region == expected[DEPTH]);
      pass_issue_0     : assert (!(pass_run && pass_windows && queued[0] && outstanding <= pass_word - 1 + 0) || queued_issue[0]);
      pass_issue_1     : assert (!(pass_run && pass_windows && queued[1] && outstanding <= pass_word - 1 + 1) || queued_issue[1]);
      pass_issue_2     : assert (!(pass_run && pass_windows && queued[2] && outstanding <= pass_word - 1 + 2) || queued_issue[2]);
      pass_issue_3     : assert (!(pass_run && pass_windows && queued[3] && outstanding <= pass_word - 1 + 3) || queued_issue[3]);
      pass_issue_4     : assert (!(pass_run && pass_windows && queued[4] && outstanding <= pass_word - 1 + 4) || queued_issue[4]);
      pass_issue_5     : assert (!(pass_run && pass_windows && queued[5] && outstanding <= pass_word - 1 + 5) || queued_issue[5]);

      // Window credit against the camera frame
      credit_limit     : assert (credit <= REF_AHEAD);
      since_range      : assert (since_last <= 4'd8);
      camera_frame     : assert (!camera_pass || beats_left == lead + windows_left);
      camera_lead      : assert (!camera_pass || lead >= 5);
      camera_issue     : assert (!camera_pass || queued_windows == outstanding);
      frame_end        : assert (!frame_active || camera_pass ||
                                 beats_left + (next_pass ? windows_entered : 0) == lead);
      frame_end_ready  : assert (!frame_active || camera_pass || beats_left + since_last >= 5);
      primed_pass      : assert (!primed_any || camera_start || (next_pass && !camera_pass && windows_entered >= 1));
      primed_frame     : assert (!primed_wait || windows_entered == lead);
      primed_lead      : assert (!(primed_wait && camera_primed) || lead >= 5);
      primed_issue     : assert (!primed_any || camera_start || queued_windows == outstanding);
      primed_popped    : assert (!(primed_any || current_camera || camera_start) ||
                                 !(queued_first[0] || queued_first[1] || queued_first[2] ||
                                   queued_first[3] || queued_first[4] || queued_first[5]));
      prime_range      : assert (prime_count <= 4'd10 && (!camera_primed || prime_count == 4'd0));
      credit_kept      : assert (!camera_accept || credit != 4'd0 || (pop && head[1]));

`ifndef FRAME_ONLY
      // Fit sums and solver against the camera
      history_step : assert (accepted - accepted_history[7:0] <= 8'd1 &&
                             accepted_history[7:0] - accepted_history[15:8] <= 8'd1 &&
                             accepted_history[15:8] - accepted_history[23:16] <= 8'd1 &&
                             accepted_history[23:16] - accepted_history[31:24] <= 8'd1 &&
                             accepted_history[31:24] - accepted_history[39:32] <= 8'd1 &&
                             accepted_history[39:32] - accepted_history[47:40] <= 8'd1 &&
                             accepted_history[47:40] - accepted_history[55:48] <= 8'd1 &&
                             accepted_history[55:48] - accepted_history[63:56] <= 8'd1);
      fit_position : assert (beat_count == accepted_fit);
      hold_age     : assert (!hold_valid || within(hold_region, HOLD_BOUND));
      fit_age      : assert (!gain_busy || within(fit_region, FIT_BOUND));
      offset_age   : assert (!offset_busy || within(offset_region, OFFSET_BOUND));
      update_age   : assert (!update_valid || within(update_region, UPDATE_BOUND));

      // The bound itself
      update_in_time : assert (!(update_valid && read_enable && update_region == read_region));
`ifdef MUTANT
      tables_equal : assert (table_reference == table_mutant);
      states_equal : assert (state_reference == state_mutant);
`endif
`endif
    end
  end

endmodule

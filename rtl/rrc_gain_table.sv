// ============================================================================
// rrc_gain_table.sv : gain and offset table with initial pair
// ============================================================================

module rrc_gain_table
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration writes and refresh updates
  input  logic [CFG_W-1:0]    cfg_bus,
  input  logic [UPD_W-1:0]    update_bus,

  // Region read, sampled with the window issue
  input  logic                read_enable,
  input  logic [7:0]          read_region,
  input  logic                frame_start,

  // Gain and offset, valid after the next edge
  output logic [GAIN_W-1:0]   gain,
  output logic [OFFSET_W-1:0] offset
);

  localparam int PAIR_W = GAIN_W + OFFSET_W;

  // --------------------------------------------------------------------------
  // Initial pair shadow
  // --------------------------------------------------------------------------
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_address;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic                  shadow_gain_write;
  logic                  shadow_offset_write;
  logic                  shadow_gain_clk;
  logic                  shadow_offset_clk;
  logic [GAIN_W-1:0]     shadow_gain;
  logic [OFFSET_W-1:0]   shadow_offset;

  assign cfg_valid   = cfg_bus[CFG_VALID];
  assign cfg_address = cfg_bus[CFG_ADDR_LSB +: CFG_ADDR_W];
  assign cfg_data    = cfg_bus[CFG_DATA_W-1:0];

  assign shadow_gain_write   = cfg_valid & (cfg_address == CFG_ADDR_W'(CFG_INIT_GAIN));
  assign shadow_offset_write = cfg_valid & (cfg_address == CFG_ADDR_W'(CFG_INIT_OFFSET));

  rrc_clock_gate u_gate_shadow_gain (
    .clk       (clk),
    .enable    (shadow_gain_write),
    .scan_en   (scan_en),
    .gated_clk (shadow_gain_clk)
  );

  rrc_clock_gate u_gate_shadow_offset (
    .clk       (clk),
    .enable    (shadow_offset_write),
    .scan_en   (scan_en),
    .gated_clk (shadow_offset_clk)
  );

  always_ff @(posedge shadow_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_gain <= '0;
    end else begin
      shadow_gain <= cfg_data[GAIN_W-1:0];
    end
  end

  always_ff @(posedge shadow_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset <= '0;
    end else begin
      shadow_offset <= cfg_data[OFFSET_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Active pair and window parity
  // --------------------------------------------------------------------------
  logic                frame_load;
  logic                active_load;
  logic                active_clk;
  logic [GAIN_W-1:0]   active_gain;
  logic [OFFSET_W-1:0] active_offset;
  logic                window_parity;

  assign frame_load = read_enable & frame_start;

  // The active pair loads one cycle after the first window's address, when
  // the last window of the previous frame has left the output select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_load <= 1'b0;
    end else begin
      active_load <= frame_load;
    end
  end

  rrc_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (active_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_gain   <= '0;
      active_offset <= '0;
    end else begin
      active_gain   <= shadow_gain;
      active_offset <= shadow_offset;
    end
  end

  // Resets to 1 so that the first frame after reset runs with parity 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_parity <= 1'b1;
    end else if (frame_load) begin
      window_parity <= ~window_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Update input register
  // --------------------------------------------------------------------------
  logic                 update_valid;
  logic                 update_parity;
  logic [7:0]           update_region;
  logic [PAIR_W-1:0]    update_pair;
  logic [UPD_VALID-1:0] update_fields;
  logic                 update_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_bus[UPD_VALID];
    end
  end

  // The fields load only with the bus valid. They are reset, because the
  // gate keeps them through a reset, and the update-bound proof compares
  // them between two copies of the table.
  rrc_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (update_bus[UPD_VALID]),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_parity <= 1'b0;
      update_region <= '0;
      update_pair   <= '0;
    end else begin
      update_parity <= update_bus[UPD_PARITY];
      update_region <= update_bus[UPD_REG_LSB +: 8];
      update_pair   <= {update_bus[UPD_GAIN_LSB +: GAIN_W], update_bus[UPD_OFFS_LSB +: OFFSET_W]};
    end
  end

  assign update_fields = {update_parity, update_region, update_pair};

  // --------------------------------------------------------------------------
  // Table write with one cycle of hold
  // --------------------------------------------------------------------------
  // An update that meets a read of its own address waits one cycle. Its
  // parity is checked again when it is written, because a frame start in
  // between makes it stale. The input register loads only with the bus
  // valid, so a held update is taken again from it and only its valid is
  // kept. The solver also holds the update data on the bus for at least
  // five cycles after its valid, so the fields equal the bus of the cycle
  // before whenever they are used.
  logic              update_taken;
  logic              hold_valid;
  logic              write_request;
  logic              write_collides;
  logic              write_enable;

  assign update_taken  = update_valid & (update_parity == window_parity);
  assign write_request = hold_valid ? (update_parity == window_parity) : update_taken;

  assign write_collides = write_request & read_enable & (update_region == read_region);
  assign write_enable   = write_request & ~write_collides;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_collides;

      table_port_rule : assert (!(write_enable && read_enable && update_region == read_region));
      update_in_time  : assert (!(read_enable && write_request && update_region == read_region));
      single_hold     : assert (!(hold_valid && update_taken));
      update_loaded   : assert (!(update_valid || hold_valid) || update_fields == $past(update_bus[UPD_VALID-1:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Initial flags
  // --------------------------------------------------------------------------
  // The flags change only with a frame's first window or a table write, and
  // their clock opens for those cycles alone. The gate takes the write
  // request rather than the write, which keeps the region compare out of
  // its enable path and costs one idle edge for each held update.
  logic [REGIONS-1:0] initial_flag;
  logic [REGIONS-1:0] initial_next;
  logic               initial_change;
  logic               initial_clk;

  assign initial_change = frame_load | write_request;

  always_comb begin
    initial_next = initial_flag;
    if (frame_load) begin
      initial_next = '1;
    end else if (write_enable) begin
      initial_next[update_region] = 1'b0;
    end
  end

  rrc_clock_gate u_gate_initial (
    .clk       (clk),
    .enable    (initial_change),
    .scan_en   (scan_en),
    .gated_clk (initial_clk)
  );

  always_ff @(posedge initial_clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_flag <= '1;
    end else begin
      initial_flag <= initial_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      initial_held : assert (!$past(rst_n) || initial_flag == $past(initial_next));
    end
  end

  // --------------------------------------------------------------------------
  // Flag of the next read
  // --------------------------------------------------------------------------
  // Windows read the regions in order, so the next read is expected at the
  // region after the last one. Its flag is looked up one edge ahead, after
  // any write or frame start at that edge, because a lookup at the read
  // region itself would not reach the macro enable in time. A read at any
  // other region is not looked up and reads the macro, and the next lookup
  // follows on from it.
  logic [7:0] ahead_region;
  logic [7:0] ahead_index;
  logic       ahead_flag;
  logic       ahead_hit;

  assign ahead_hit   = read_region == ahead_region;
  assign ahead_index = read_enable ? ahead_region + 8'd1 : ahead_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_region <= '0;
      ahead_flag   <= 1'b0;
    end else if (read_enable && !ahead_hit) begin
      ahead_region <= read_region + 8'd1;
      ahead_flag   <= 1'b0;
    end else begin
      ahead_region <= ahead_index;
      ahead_flag   <= initial_next[ahead_index];
    end
  end

  // --------------------------------------------------------------------------
  // Table and read selection
  // --------------------------------------------------------------------------
  // A region whose flag is set reads the initial pair, so its read leaves
  // the macro idle. The first read after a reset still reads the macro, so
  // that the macro's first access after a reset stays a read.
  logic [PAIR_W-1:0] table_pair;
  logic              table_read;
  logic              first_read;
  logic              read_initial;
  logic              data_initial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read <= 1'b1;
    end else if (read_enable) begin
      first_read <= 1'b0;
    end
  end

  assign table_read = read_enable & (first_read | ~ahead_hit | ~ahead_flag);

  rrc_sram_2p_256x32 u_table (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (update_region),
    .write_data    (update_pair),
    .read_enable   (table_read),
    .read_address  (read_region),
    .read_data     (table_pair)
  );

  // Flag sampled at the same edge as the macro address, so that a flag and
  // its table word always come from the same update
  always_ff @(posedge clk) begin
    read_initial <= frame_start | initial_flag[read_region];
    data_initial <= read_initial;
  end

  assign gain   = data_initial ? active_gain   : table_pair[PAIR_W-1:OFFSET_W];
  assign offset = data_initial ? active_offset : table_pair[OFFSET_W-1:0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      ahead_flag_set  : assert (!ahead_flag || initial_flag[ahead_region]);
      table_read_used : assert (!$past(read_enable, 2) || data_initial || $past(table_read, 2));
    end
  end

endmodule

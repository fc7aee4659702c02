// Configuration ring, ring_clk side. Frames are shifted MSB first through a
// 48-bit register, and ring_update hands the frame to the core over a
// four-phase request while the update registers hold it still. ring_capture
// loads the status word, which joins our own busy and dropped bits with a
// copy of the core status that a toggle handshake keeps current.
module cfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_sin,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_sout,

  output logic        update_request,
  input  logic        update_acknowledge,
  output logic [3:0]  update_target,
  output logic [1:0]  update_index,
  output logic [7:0]  update_row,
  output logic [31:0] update_data,

  input  logic        status_toggle,
  input  logic [15:0] status_snapshot,
  output logic        status_echo
);

  localparam int TARGET_LSB = 44;
  localparam int INDEX_LSB  = 40;
  localparam int ROW_LSB    = 32;

  localparam logic [3:0] TARGET_NONE    = 4'd0;
  localparam logic [3:0] TARGET_CONTROL = 4'd1;

  localparam int CLEAR_STICKY_BIT = 2;

  logic [47:0] frame;
  logic [47:0] frame_next;
  logic [47:0] status_word;
  logic        frame_load;
  logic        frame_gclk;

  logic        closing;
  logic        busy;
  logic        dropped;
  logic        frame_for_core;
  logic        accept;
  logic        acknowledge_sync;
  logic        update_gclk;

  logic        toggle_sync;
  logic        status_primed;
  logic        status_new;
  logic        status_load;
  logic        status_gclk;
  logic [15:0] status_copy;

  // controls
  assign busy           = update_request | closing;
  assign frame_for_core = frame[TARGET_LSB +: 4] != TARGET_NONE;
  assign accept         = ring_update & frame_for_core & ~busy;
  assign frame_load     = ~ring_update & (ring_capture | ring_shift);

  // shift register
  assign status_word = {30'd0, status_copy, dropped, busy};
  assign frame_next  = ring_capture ? status_word : {frame[46:0], ring_sin};

  lidar_cg u_frame_gate (
    .clk     (ring_clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame_next;
    end
  end

  assign ring_sout = frame[47];

  // update registers
  // The ring reset leaves these alone, because the core may still be copying
  // them when a ring reset cuts the handshake.
  lidar_cg u_update_gate (
    .clk     (ring_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (update_gclk)
  );

  always_ff @(posedge update_gclk) begin
    update_target <= frame[TARGET_LSB +: 4];
    update_index  <= frame[INDEX_LSB +: 2];
    update_row    <= frame[ROW_LSB +: 8];
    update_data   <= frame[31:0];
  end

  // handshake to the core
  lidar_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (update_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_request <= 1'b0;
      closing        <= 1'b0;
    end else if (accept) begin
      update_request <= 1'b1;
    end else if (update_request && acknowledge_sync) begin
      update_request <= 1'b0;
      closing        <= 1'b1;
    end else if (closing && !acknowledge_sync) begin
      closing        <= 1'b0;
    end
  end

  // dropped flag
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped <= 1'b0;
    end else if (ring_update && frame_for_core) begin
      if (busy) begin
        dropped <= 1'b1;
      end else if (frame[TARGET_LSB +: 4] == TARGET_CONTROL && frame[CLEAR_STICKY_BIT]) begin
        dropped <= 1'b0;
      end
    end
  end

  // core status snapshot
  lidar_sync u_toggle_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_toggle),
    .q     (toggle_sync)
  );

  assign status_new = toggle_sync ^ status_echo;

  // The first word after a ring reset is echoed but not kept, because after
  // power-up the core may not have loaded its snapshot yet.
  assign status_load = status_new & status_primed;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_echo   <= 1'b0;
      status_primed <= 1'b0;
    end else begin
      status_echo <= toggle_sync;
      if (status_new) begin
        status_primed <= 1'b1;
      end
    end
  end

  lidar_cg u_status_gate (
    .clk     (ring_clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

endmodule

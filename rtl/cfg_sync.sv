// Core side of the configuration path. A ring update is copied into a holding
// register and acknowledged, then applied only after ingest has stopped and
// the pipeline has been empty for four cycles, so a return sees the old or the
// new settings and never a mix. The same sequencer runs a flush and the table
// clear after a core reset, and a toggle handshake offers the ring a status
// snapshot.
module cfg_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the ring
  input  logic             update_request,
  output logic             update_acknowledge,
  input  logic [3:0]       update_target,
  input  logic [1:0]       update_index,
  input  logic [7:0]       update_row,
  input  logic [31:0]      update_data,

  output logic             status_toggle,
  output logic [15:0]      status_snapshot,
  input  logic             status_echo,

  // settings
  output logic             cfg_enable,
  output logic             ingest_en,
  output logic [9:0]       cfg_timeout,
  output logic [3:0][15:0] cfg_slope,
  output logic [3:0][15:0] cfg_height,
  output logic [3:0][15:0] cfg_k1,
  output logic [3:0][15:0] cfg_k2,
  output logic             elev_we,
  output logic [7:0]       elev_row,
  output logic [31:0]      elev_data,

  // pipeline control
  output logic             clear_start,
  output logic             flush_start,
  input  logic             fe_idle,
  input  logic             be_idle,
  input  logic             label_idle,
  input  logic             fe_clear_done,
  input  logic             be_clear_done,
  input  logic             flush_done,
  input  logic             find_error,
  input  logic             exhausted,
  input  logic [9:0]       live_count
);

  localparam logic [3:0] TARGET_CONTROL   = 4'd1;
  localparam logic [3:0] TARGET_TIMEOUT   = 4'd2;
  localparam logic [3:0] TARGET_GROUND    = 4'd3;
  localparam logic [3:0] TARGET_BEAM      = 4'd4;
  localparam logic [3:0] TARGET_ELEVATION = 4'd5;

  localparam logic [9:0] TIMEOUT_DEFAULT = 10'd8;
  localparam logic [9:0] TIMEOUT_MIN     = 10'd2;

  localparam logic [1:0] STATE_RUN   = 2'd0;
  localparam logic [1:0] STATE_DRAIN = 2'd1;
  localparam logic [1:0] STATE_FLUSH = 2'd2;
  localparam logic [1:0] STATE_CLEAR = 2'd3;

  localparam logic [1:0] QUIET_CYCLES = 2'd3;
  localparam logic [1:0] CLEAR_SETTLE = 2'd2;

  logic        running;
  logic        request_sync;
  logic        take;
  logic        holding_gclk;
  logic        held_valid;
  logic [3:0]  held_target;
  logic [1:0]  held_index;
  logic [7:0]  held_row;
  logic [31:0] held_data;
  logic        held_known;
  logic        waiting;
  logic        discard;

  logic [1:0]  state;
  logic [1:0]  count;
  logic        quiet;
  logic        flush_held;
  logic        apply;
  logic        apply_control;
  logic        apply_timeout;
  logic        apply_ground;
  logic        apply_beam;
  logic        apply_elevation;
  logic        clear_sticky;
  logic        flushing;
  logic        clearing;
  logic        clears_done;

  logic        find_error_sticky;
  logic        exhausted_sticky;
  logic        refused_sticky;

  logic [3:0]  ground_load;
  logic [3:0]  ground_gclk;
  logic [3:0]  beam_load;
  logic [3:0]  beam_gclk;

  logic        echo_sync;
  logic        snapshot_load;
  logic        snapshot_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // request from the ring
  // The synchronizer and the acknowledge stay out of the core reset, so an
  // acknowledge that the ring may already have seen is never withdrawn. A
  // core reset then loses an acknowledged update instead of repeating it.
  lidar_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (update_request),
    .q     (request_sync)
  );

  assign take = running & request_sync & ~update_acknowledge & ~held_valid;

  always_ff @(posedge clk) begin
    update_acknowledge <= (update_acknowledge & request_sync) | take;
  end

  // holding register
  lidar_cg u_holding_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (holding_gclk)
  );

  always_ff @(posedge holding_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_target <= '0;
      held_index  <= '0;
      held_row    <= '0;
      held_data   <= '0;
    end else begin
      held_target <= update_target;
      held_index  <= update_index;
      held_row    <= update_row;
      held_data   <= update_data;
    end
  end

  assign elev_row  = held_row;
  assign elev_data = held_data;

  assign held_known = (held_target >= TARGET_CONTROL) & (held_target <= TARGET_ELEVATION);
  assign waiting    = held_valid & held_known;
  assign discard    = held_valid & ~held_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= 1'b1;
    end else if (apply || discard) begin
      held_valid <= 1'b0;
    end
  end

  // apply decode
  // A flush also waits for the label queue and port to empty, so that every
  // label word of a beat accepted before it is taken before its first
  // descriptor. Other updates need not wait for them.
  assign flush_held = (held_target == TARGET_CONTROL) & held_data[1];
  assign quiet      = fe_idle & be_idle & (label_idle | ~flush_held);
  assign apply = (state == STATE_DRAIN) & quiet & (count == QUIET_CYCLES);

  assign apply_control   = apply & (held_target == TARGET_CONTROL);
  assign apply_timeout   = apply & (held_target == TARGET_TIMEOUT);
  assign apply_ground    = apply & (held_target == TARGET_GROUND);
  assign apply_beam      = apply & (held_target == TARGET_BEAM);
  assign apply_elevation = apply & (held_target == TARGET_ELEVATION);

  assign clear_sticky = apply_control & held_data[2];
  assign clears_done  = fe_clear_done & be_clear_done;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_CLEAR;
      count       <= '0;
      flushing    <= 1'b0;
      flush_start <= 1'b0;
      // Out of reset the first cycle carries clear_start.
      clear_start <= 1'b1;
    end else begin
      flush_start <= 1'b0;
      clear_start <= 1'b0;

      case (state)
        STATE_RUN: begin
          count <= '0;
          if (waiting) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          // Four idle cycles in a row, so that idle flags which lag each
          // other by up to three cycles cannot hide a beat between units.
          if (!quiet) begin
            count <= '0;
          end else if (count != QUIET_CYCLES) begin
            count <= count + 2'd1;
          end else if (apply_control && held_data[1]) begin
            state       <= STATE_FLUSH;
            flushing    <= 1'b1;
            flush_start <= 1'b1;
          end else begin
            state <= STATE_RUN;
          end
        end

        STATE_FLUSH: begin
          count <= '0;
          if (flush_done) begin
            state       <= STATE_CLEAR;
            clear_start <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          // The clear-done levels fall only in the cycle after clear_start,
          // so we look at them from the second cycle on.
          if (count != CLEAR_SETTLE) begin
            count <= count + 2'd1;
          end else if (clears_done) begin
            state    <= STATE_RUN;
            flushing <= 1'b0;
          end
        end
      endcase
    end
  end

  assign clearing = state == STATE_CLEAR;

  // ingest enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_en <= 1'b0;
    end else begin
      ingest_en <= (state == STATE_RUN) & cfg_enable & ~waiting & clears_done;
    end
  end

  // control and timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (apply_control) begin
      cfg_enable <= held_data[0];
    end
  end

  logic timeout_gclk;

  lidar_cg u_timeout_gate (
    .clk     (clk),
    .enable  (apply_timeout),
    .scan_en (scan_en),
    .gclk    (timeout_gclk)
  );

  always_ff @(posedge timeout_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_DEFAULT;
    end else begin
      if (held_data[9:0] < TIMEOUT_MIN) begin
        cfg_timeout <= TIMEOUT_MIN;
      end else begin
        cfg_timeout <= held_data[9:0];
      end
    end
  end

  // ground and beam angle banks
  for (genvar head = 0; head < 4; head++) begin : g_ground
    logic [15:0] slope;
    logic [15:0] height;

    assign ground_load[head] = apply_ground & (held_index == 2'(head));

    lidar_cg u_gate (
      .clk     (clk),
      .enable  (ground_load[head]),
      .scan_en (scan_en),
      .gclk    (ground_gclk[head])
    );

    always_ff @(posedge ground_gclk[head] or negedge rst_n) begin
      if (!rst_n) begin
        slope  <= '0;
        height <= '0;
      end else begin
        slope  <= held_data[15:0];
        height <= held_data[31:16];
      end
    end

    assign cfg_slope[head]  = slope;
    assign cfg_height[head] = height;
  end

  for (genvar direction = 0; direction < 4; direction++) begin : g_beam
    logic [15:0] k1;
    logic [15:0] k2;

    assign beam_load[direction] = apply_beam & (held_index == 2'(direction));

    lidar_cg u_gate (
      .clk     (clk),
      .enable  (beam_load[direction]),
      .scan_en (scan_en),
      .gclk    (beam_gclk[direction])
    );

    always_ff @(posedge beam_gclk[direction] or negedge rst_n) begin
      if (!rst_n) begin
        k1 <= '0;
        k2 <= '0;
      end else begin
        k1 <= held_data[15:0];
        k2 <= held_data[31:16];
      end
    end

    assign cfg_k1[direction] = k1;
    assign cfg_k2[direction] = k2;
  end

  // elevation write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elev_we <= 1'b0;
    end else begin
      elev_we <= apply_elevation & ~cfg_enable;
    end
  end

  // sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_error_sticky <= 1'b0;
      exhausted_sticky  <= 1'b0;
      refused_sticky    <= 1'b0;
    end else begin
      find_error_sticky <= find_error | (find_error_sticky & ~clear_sticky);
      exhausted_sticky  <= exhausted | (exhausted_sticky & ~clear_sticky);
      refused_sticky    <= (apply_elevation & cfg_enable) | (refused_sticky & ~clear_sticky);
    end
  end

  // status snapshot to the ring
  // Like the request side, this handshake runs through a core reset, so the
  // snapshot only changes while the ring is not sampling it.
  lidar_sync u_echo_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_echo),
    .q     (echo_sync)
  );

  assign snapshot_load = ~(status_toggle ^ echo_sync);

  always_ff @(posedge clk) begin
    status_toggle <= ~echo_sync;
  end

  lidar_cg u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    status_snapshot <= {live_count, clearing, refused_sticky, exhausted_sticky, find_error_sticky, flushing, cfg_enable};
  end

endmodule

// Neighbour test and the front-end output stage.
// Each beat (c, r) finds its neighbours in the state of its head: the left
// (c-1, r) and the diagonal (c-1, r-1) in the window of earlier
// previous-column reads, the diagonal (c-1, r+1) in its own read, and the
// upper (c, r-1) in the head's previous beat. The head's state is picked at
// stage 1, with the beat at stage 2 forwarded when it updates the same head,
// so stage 2 only checks the own read and orders the ranges for the beam
// lanes. Stage 6 masks the lane results with the ground class. A skid entry
// in front of the output register takes the beat in flight when be_ready
// falls, so the stall reaches the pipeline from a flop.
module neighbor_test
  import lidar_pkg::*;
#(
  parameter int NEIGHBOR_DIRS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear_start,

  // beat at stage 0
  input  logic [1:0]        entry_head,

  // stage 1
  input  logic [7:0]        stage1_row,
  input  logic [10:0]       stage1_column,

  // stage 2
  input  logic              stage2_valid,
  input  logic [1:0]        stage2_head,
  input  logic [7:0]        stage2_row,
  input  logic [10:0]       stage2_column,
  input  logic [15:0]       stage2_range,

  // previous-column read of the beat at stage 2
  input  logic [31:0]       read_data,
  input  logic              read_ignore,

  // stage 3
  input  logic [15:0]       stage3_range,

  // settings
  input  logic [3:0][15:0]  cfg_k1,
  input  logic [3:0][15:0]  cfg_k2,

  // stage 6
  input  logic              stage6_valid,
  input  logic [1:0]        stage6_head,
  input  logic [7:0]        stage6_row,
  input  logic [10:0]       stage6_column,
  input  logic [15:0]       stage6_range,
  input  logic [7:0]        stage6_height,
  input  logic [1:0]        ground_class,

  // flow control, one advance per unit
  output logic              advance_ingest,
  output logic              advance_prev,
  output logic              advance_ground,
  output logic              output_busy,

  // beat to the back end
  output logic              fe_valid,
  input  logic              be_ready,
  output logic [1:0]        fe_head,
  output logic [7:0]        fe_row,
  output logic [10:0]       fe_col,
  output logic [15:0]       fe_range,
  output logic [7:0]        fe_height,
  output logic [1:0]        fe_class,
  output logic [3:0]        fe_conn,
  output logic [8:0]        fe_left_label,
  output logic [8:0]        fe_diag_lo_label,
  output logic [8:0]        fe_diag_hi_label
);

  if (NEIGHBOR_DIRS < 2 || NEIGHBOR_DIRS > 4) begin : g_bad_directions
    $error("NEIGHBOR_DIRS must be 2, 3 or 4");
  end

  localparam int LEFT  = 0;
  localparam int UPPER = 1;
  localparam int LOW   = 2;
  localparam int HIGH  = 3;

  // stall copies: ingest, previous-column lane, ground filter, this unit, lanes
  localparam int COPIES = 4 + NEIGHBOR_DIRS;

  typedef struct packed {
    logic [15:0] range;
    logic [8:0]  label;
    logic [5:0]  tag;
    logic        usable;
  } content_t;

  typedef struct packed {
    logic [7:0] row;
    content_t   content;
  } entry_t;

  // Stall registers. Every copy holds the same value, and each is kept as its
  // own flop so that it can be placed next to the unit it holds.
  logic                skid_valid;
  logic                out_free;
  logic                stall_next;
  logic [COPIES-1:0]   stall;
  logic                advance;
  logic [3:0]          lane_advance;

  assign out_free   = ~fe_valid | be_ready;
  assign stall_next = ~out_free & (skid_valid | stage6_valid);

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stall
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stall[copy] <= 1'b0;
      end else begin
        stall[copy] <= stall_next;
      end
    end
  end

  assign advance_ingest = ~stall[0];
  assign advance_prev   = ~stall[1];
  assign advance_ground = ~stall[2];
  assign advance        = ~stall[3];

  for (genvar direction = 0; direction < 4; direction++) begin : g_lane_advance
    if (direction < NEIGHBOR_DIRS) begin : g_present
      assign lane_advance[direction] = ~stall[4 + direction];
    end else begin : g_absent
      assign lane_advance[direction] = 1'b0;
    end
  end

  // The read data stays at the lane pins only until the read of the beat
  // behind lands, so a beat held at stage 2 uses a copy from the first held
  // edge.
  logic [31:0] read_hold;
  logic        ignore_hold;
  logic        hold_clock;
  logic        held;
  logic [31:0] own_word;
  logic        own_ignore;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= ~advance;
    end
  end

  lidar_cg u_cg_hold (
    .clk     (clk),
    .enable  (~advance & ~held),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_hold   <= '0;
      ignore_hold <= 1'b0;
    end else begin
      read_hold   <= read_data;
      ignore_hold <= read_ignore;
    end
  end

  assign own_word   = held ? read_hold : read_data;
  assign own_ignore = held ? ignore_hold : read_ignore;

  // own entry of the beat at stage 2, row r + 1
  entry_t own_entry;
  logic   stage2_continuous;

  assign own_entry.row            = stage2_row + 8'd1;
  assign own_entry.content.range  = own_word[15:0];
  assign own_entry.content.label  = own_word[24:16];
  assign own_entry.content.tag    = own_word[31:26];
  assign own_entry.content.usable = own_word[25] & ~own_ignore;

  // Per-head state, written at stage 2. The clear only drops the flags, since
  // every other field is ignored while they are low.
  entry_t [3:0]       window_newer;
  entry_t [3:0]       window_older;
  logic   [3:0]       seen;
  logic   [3:0]       continuous;
  logic   [3:0][10:0] last_column;
  logic   [3:0][7:0]  last_row;
  logic   [3:0][15:0] last_range;

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_head
    entry_t      newer;
    entry_t      older;
    logic        head_seen;
    logic        head_continuous;
    logic [10:0] head_column;
    logic [7:0]  head_row;
    logic [15:0] head_range;
    logic        head_clock;

    lidar_cg u_cg_head (
      .clk     (clk),
      .enable  ((advance & stage2_valid & (stage2_head == head)) | clear_start),
      .scan_en (scan_en),
      .gclk    (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        newer           <= '0;
        older           <= '0;
        head_seen       <= 1'b0;
        head_continuous <= 1'b0;
        head_column     <= '0;
        head_row        <= '0;
        head_range      <= '0;
      end else begin
        newer           <= own_entry;
        newer.content.usable <= own_entry.content.usable & ~clear_start;
        older           <= newer;
        older.content.usable <= newer.content.usable & ~clear_start;
        head_seen       <= ~clear_start;
        head_continuous <= stage2_continuous & ~clear_start;
        head_column     <= stage2_column;
        head_row        <= stage2_row;
        head_range      <= stage2_range;
      end
    end

    assign window_newer[head] = newer;
    assign window_older[head] = older;
    assign seen[head]         = head_seen;
    assign continuous[head]   = head_continuous;
    assign last_column[head]  = head_column;
    assign last_row[head]     = head_row;
    assign last_range[head]   = head_range;
  end

  // Stage 1: state of the head, as the beat at stage 2 leaves it. The head
  // selects some 120 bits, so each group of state has its own copy of the
  // stage-1 head, kept apart in synthesis.
  logic [2:0][1:0] select_head;

  for (genvar copy = 0; copy < 3; copy++) begin : g_select_head
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_head[copy] <= '0;
      end else if (advance) begin
        select_head[copy] <= entry_head;
      end
    end
  end

  logic        forward;
  entry_t      newer_entry;
  entry_t      older_entry;
  logic        state_seen;
  logic        state_continuous;
  logic [10:0] state_column;
  logic [7:0]  state_row;
  logic [15:0] state_range;

  assign forward = stage2_valid & (stage2_head == select_head[2]);

  always_comb begin
    if (forward) begin
      newer_entry      = own_entry;
      older_entry      = window_newer[select_head[1]];
      state_seen       = 1'b1;
      state_continuous = stage2_continuous;
      state_column     = stage2_column;
      state_row        = stage2_row;
      state_range      = stage2_range;
    end else begin
      newer_entry      = window_newer[select_head[0]];
      older_entry      = window_older[select_head[1]];
      state_seen       = seen[select_head[2]];
      state_continuous = continuous[select_head[2]];
      state_column     = last_column[select_head[2]];
      state_row        = last_row[select_head[2]];
      state_range      = last_range[select_head[2]];
    end
  end

  // stage 1: continuity of the column
  logic       column_start;
  logic       successor;
  logic       continuous_now;
  logic [5:0] tag_expected;
  logic [7:0] row_below;

  assign column_start   = ~state_seen | (stage1_column != state_column);
  assign successor      = state_seen & (stage1_column - 11'd1 == state_column);
  assign continuous_now = column_start ? successor : state_continuous;
  assign tag_expected   = stage1_column[5:0] - 6'd1;
  assign row_below      = stage1_row - 8'd1;

  // stage 1: window lookup, newest entry first
  logic        left_newer;
  logic        left_older;
  logic        low_newer;
  logic        low_older;
  content_t    left;
  content_t    low;
  logic [2:0]  window_valid;

  assign left_newer = newer_entry.row == stage1_row;
  assign left_older = older_entry.row == stage1_row;
  assign low_newer  = newer_entry.row == row_below;
  assign low_older  = older_entry.row == row_below;
  assign left       = left_newer ? newer_entry.content : older_entry.content;
  assign low        = low_newer ? newer_entry.content : older_entry.content;

  assign window_valid[LEFT]  = continuous_now & (left_newer | left_older)
                             & left.usable & (left.tag == tag_expected);
  assign window_valid[UPPER] = ~column_start & (stage1_row != 8'd0)
                             & (state_row == row_below);
  assign window_valid[LOW]   = continuous_now & (stage1_row != 8'd0) & (low_newer | low_older)
                             & low.usable & (low.tag == tag_expected);

  logic [2:0]  stage2_valid_flags;
  logic        stage2_high_possible;
  logic [5:0]  stage2_tag_expected;
  logic [15:0] stage2_left_range;
  logic [15:0] stage2_upper_range;
  // The low diagonal range only reaches a beam lane when NEIGHBOR_DIRS
  // covers that diagonal.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] stage2_low_range;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  stage2_left_label;
  logic [8:0]  stage2_low_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_continuous    <= 1'b0;
      stage2_valid_flags   <= '0;
      stage2_high_possible <= 1'b0;
      stage2_tag_expected  <= '0;
      stage2_left_range    <= '0;
      stage2_upper_range   <= '0;
      stage2_low_range     <= '0;
      stage2_left_label    <= '0;
      stage2_low_label     <= '0;
    end else if (advance) begin
      stage2_continuous    <= continuous_now;
      stage2_valid_flags   <= window_valid;
      stage2_high_possible <= continuous_now & (stage1_row != 8'd255);
      stage2_tag_expected  <= tag_expected;
      stage2_left_range    <= left.range;
      stage2_upper_range   <= state_range;
      stage2_low_range     <= low.range;
      stage2_left_label    <= left.label;
      stage2_low_label     <= low.label;
    end
  end

  // stage 2: the high diagonal is the beat's own read
  logic [3:0] neighbor_valid;

  assign neighbor_valid[2:0]  = stage2_valid_flags;
  assign neighbor_valid[HIGH] = stage2_high_possible & own_entry.content.usable
                              & (own_entry.content.tag == stage2_tag_expected);

  // validity and labels, stages 3 to 6
  logic [6:3][3:0] stage_neighbor_valid;
  logic [6:3][8:0] stage_left_label;
  logic [6:3][8:0] stage_low_label;
  logic [6:3][8:0] stage_high_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_neighbor_valid <= '0;
      stage_left_label     <= '0;
      stage_low_label      <= '0;
      stage_high_label     <= '0;
    end else if (advance) begin
      stage_neighbor_valid <= {stage_neighbor_valid[5:3], neighbor_valid};
      stage_left_label     <= {stage_left_label[5:3], stage2_left_label};
      stage_low_label      <= {stage_low_label[5:3], stage2_low_label};
      stage_high_label     <= {stage_high_label[5:3], own_entry.content.label};
    end
  end

  // beam lanes
  logic [3:0] lane_connected;

  beam_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (lane_advance[LEFT]),
    .range          (stage2_range),
    .neighbor_range (stage2_left_range),
    .stage3_range   (stage3_range),
    .k1             (cfg_k1[LEFT]),
    .k2             (cfg_k2[LEFT]),
    .connected      (lane_connected[LEFT])
  );

  beam_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (lane_advance[UPPER]),
    .range          (stage2_range),
    .neighbor_range (stage2_upper_range),
    .stage3_range   (stage3_range),
    .k1             (cfg_k1[UPPER]),
    .k2             (cfg_k2[UPPER]),
    .connected      (lane_connected[UPPER])
  );

  if (NEIGHBOR_DIRS >= 3) begin : g_diagonal_low
    beam_lane u_lane2 (
      .clk            (clk),
      .rst_n          (rst_n),
      .advance        (lane_advance[LOW]),
      .range          (stage2_range),
      .neighbor_range (stage2_low_range),
      .stage3_range   (stage3_range),
      .k1             (cfg_k1[LOW]),
      .k2             (cfg_k2[LOW]),
      .connected      (lane_connected[LOW])
    );
  end else begin : g_no_diagonal_low
    assign lane_connected[LOW] = 1'b0;
  end

  if (NEIGHBOR_DIRS >= 4) begin : g_diagonal_high
    beam_lane u_lane3 (
      .clk            (clk),
      .rst_n          (rst_n),
      .advance        (lane_advance[HIGH]),
      .range          (stage2_range),
      .neighbor_range (own_entry.content.range),
      .stage3_range   (stage3_range),
      .k1             (cfg_k1[HIGH]),
      .k2             (cfg_k2[HIGH]),
      .connected      (lane_connected[HIGH])
    );
  end else begin : g_no_diagonal_high
    assign lane_connected[HIGH] = 1'b0;
  end

  // stage 6: mask with the ground class
  logic       own_object;
  logic [3:0] upper_object;
  logic [3:0] connection;

  assign own_object = ground_class == CLASS_OBJECT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_object <= '0;
    end else if (clear_start) begin
      upper_object <= '0;
    end else if (advance & stage6_valid) begin
      upper_object[stage6_head] <= own_object;
    end
  end

  assign connection[LEFT]  = own_object & stage_neighbor_valid[6][LEFT] & lane_connected[LEFT];
  assign connection[UPPER] = own_object & stage_neighbor_valid[6][UPPER] & lane_connected[UPPER]
                           & upper_object[stage6_head];
  assign connection[LOW]   = own_object & stage_neighbor_valid[6][LOW] & lane_connected[LOW];
  assign connection[HIGH]  = own_object & stage_neighbor_valid[6][HIGH] & lane_connected[HIGH];

  // output register and skid
  typedef struct packed {
    logic [1:0]  head;
    logic [7:0]  row;
    logic [10:0] column;
    logic [15:0] range;
    logic [7:0]  height;
    logic [1:0]  class_code;
    logic [3:0]  connection;
    logic [8:0]  left_label;
    logic [8:0]  low_label;
    logic [8:0]  high_label;
  } result_t;

  result_t result;
  result_t skid;
  result_t out;
  logic    skid_clock;

  assign result.head       = stage6_head;
  assign result.row        = stage6_row;
  assign result.column     = stage6_column;
  assign result.range      = stage6_range;
  assign result.height     = stage6_height;
  assign result.class_code = ground_class;
  assign result.connection = connection;
  assign result.left_label = stage_left_label[6];
  assign result.low_label  = (NEIGHBOR_DIRS >= 3) ? stage_low_label[6] : 9'd0;
  assign result.high_label = (NEIGHBOR_DIRS >= 4) ? stage_high_label[6] : 9'd0;

  lidar_cg u_cg_skid (
    .clk     (clk),
    .enable  (~skid_valid & ~out_free & stage6_valid),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out        <= '0;
      fe_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_free) begin
        out        <= skid;
        fe_valid   <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (out_free) begin
      out      <= result;
      fe_valid <= stage6_valid;
    end else if (stage6_valid) begin
      skid_valid <= 1'b1;
    end
  end

  assign output_busy = fe_valid | skid_valid;

  assign fe_head          = out.head;
  assign fe_row           = out.row;
  assign fe_col           = out.column;
  assign fe_range         = out.range;
  assign fe_height        = out.height;
  assign fe_class         = out.class_code;
  assign fe_conn          = out.connection;
  assign fe_left_label    = out.left_label;
  assign fe_diag_lo_label = out.low_label;
  assign fe_diag_hi_label = out.high_label;

endmodule

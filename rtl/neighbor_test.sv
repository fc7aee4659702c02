// Neighbour test and the front-end output stage.
// At stage 3 each beat (c, r) finds its neighbours in the state of its head:
// the left (c-1, r) and the diagonal (c-1, r-1) in the window of earlier
// previous-column reads, the diagonal (c-1, r+1) in its own read, and the
// upper (c, r-1) in the head's previous beat. Continuity, column tag, window
// row and read collisions decide which are valid, a beam lane per direction
// tests the ranges, and stage 7 masks the result with the ground class. A skid
// entry in front of the output register takes the beat in flight when
// be_ready falls, so the stall reaches the pipeline from a flop.
module neighbor_test
  import lidar_pkg::*;
#(
  parameter int NEIGHBOR_DIRS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear_start,

  // stage 3
  input  logic              stage3_valid,
  input  logic [1:0]        stage3_head,
  input  logic [7:0]        stage3_row,
  input  logic [10:0]       stage3_column,
  input  logic [15:0]       stage3_range,

  // previous-column read of the beat at stage 3
  input  logic [31:0]       read_data,
  input  logic              read_ignore,

  // settings
  input  logic [3:0][15:0]  cfg_k1,
  input  logic [3:0][15:0]  cfg_k2,

  // stage 7
  input  logic              stage7_valid,
  input  logic [1:0]        stage7_head,
  input  logic [7:0]        stage7_row,
  input  logic [10:0]       stage7_column,
  input  logic [15:0]       stage7_range,
  input  logic [7:0]        stage7_height,
  input  logic [1:0]        ground_class,

  // flow control
  output logic              advance,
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

  // The read data stays at the lane pins only until the read of the beat
  // behind lands, so a beat held at stage 3 uses a copy from the first held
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

  // Per-head state. The clear only drops the flags, since every other field
  // is ignored while they are low.
  entry_t [3:0]      window_newer;
  entry_t [3:0]      window_older;
  logic   [3:0]      seen;
  logic   [3:0]      continuous;
  logic   [3:0][10:0] last_column;
  logic   [3:0][7:0]  last_row;
  logic   [3:0][15:0] last_range;

  entry_t own_entry;
  logic   continuous_now;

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
      .enable  ((advance & stage3_valid & (stage3_head == head)) | clear_start),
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
        head_continuous <= continuous_now & ~clear_start;
        head_column     <= stage3_column;
        head_row        <= stage3_row;
        head_range      <= stage3_range;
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

  // stage 3: continuity of the column
  logic       column_start;
  logic       successor;
  logic [5:0] tag_expected;
  logic [7:0] row_below;

  assign column_start   = ~seen[stage3_head] | (stage3_column != last_column[stage3_head]);
  assign successor      = seen[stage3_head] & (stage3_column == last_column[stage3_head] + 11'd1);
  assign continuous_now = column_start ? successor : continuous[stage3_head];
  assign tag_expected   = stage3_column[5:0] - 6'd1;
  assign row_below      = stage3_row - 8'd1;

  assign own_entry.row            = stage3_row + 8'd1;
  assign own_entry.content.range  = own_word[15:0];
  assign own_entry.content.label  = own_word[24:16];
  assign own_entry.content.tag    = own_word[31:26];
  assign own_entry.content.usable = own_word[25] & ~own_ignore;

  // stage 3: window lookup, newest entry first
  entry_t      newer_entry;
  entry_t      older_entry;
  logic        left_newer;
  logic        left_older;
  logic        low_newer;
  logic        low_older;
  content_t    left;
  // The diagonal ranges only reach a beam lane when NEIGHBOR_DIRS covers
  // that diagonal.
  /* verilator lint_off UNUSEDSIGNAL */
  content_t    low;
  content_t    high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  neighbor_valid;

  assign newer_entry = window_newer[stage3_head];
  assign older_entry = window_older[stage3_head];

  assign left_newer = newer_entry.row == stage3_row;
  assign left_older = older_entry.row == stage3_row;
  assign low_newer  = newer_entry.row == row_below;
  assign low_older  = older_entry.row == row_below;
  assign left       = left_newer ? newer_entry.content : older_entry.content;
  assign low        = low_newer ? newer_entry.content : older_entry.content;
  assign high       = own_entry.content;

  assign neighbor_valid[LEFT]  = continuous_now & (left_newer | left_older)
                               & left.usable & (left.tag == tag_expected);
  assign neighbor_valid[UPPER] = ~column_start & (stage3_row != 8'd0)
                               & (last_row[stage3_head] == row_below);
  assign neighbor_valid[LOW]   = continuous_now & (stage3_row != 8'd0) & (low_newer | low_older)
                               & low.usable & (low.tag == tag_expected);
  assign neighbor_valid[HIGH]  = continuous_now & (stage3_row != 8'd255)
                               & high.usable & (high.tag == tag_expected);

  // validity and labels, stages 4 to 7
  logic [7:4][3:0] stage_neighbor_valid;
  logic [7:4][8:0] stage_left_label;
  logic [7:4][8:0] stage_low_label;
  logic [7:4][8:0] stage_high_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_neighbor_valid <= '0;
      stage_left_label     <= '0;
      stage_low_label      <= '0;
      stage_high_label     <= '0;
    end else if (advance) begin
      stage_neighbor_valid <= {stage_neighbor_valid[6:4], neighbor_valid};
      stage_left_label     <= {stage_left_label[6:4], left.label};
      stage_low_label      <= {stage_low_label[6:4], low.label};
      stage_high_label     <= {stage_high_label[6:4], high.label};
    end
  end

  // beam lanes
  logic [3:0] lane_connected;

  beam_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .range          (stage3_range),
    .neighbor_range (left.range),
    .k1             (cfg_k1[LEFT]),
    .k2             (cfg_k2[LEFT]),
    .connected      (lane_connected[LEFT])
  );

  beam_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .range          (stage3_range),
    .neighbor_range (last_range[stage3_head]),
    .k1             (cfg_k1[UPPER]),
    .k2             (cfg_k2[UPPER]),
    .connected      (lane_connected[UPPER])
  );

  if (NEIGHBOR_DIRS >= 3) begin : g_diagonal_low
    beam_lane u_lane2 (
      .clk            (clk),
      .rst_n          (rst_n),
      .advance        (advance),
      .range          (stage3_range),
      .neighbor_range (low.range),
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
      .advance        (advance),
      .range          (stage3_range),
      .neighbor_range (high.range),
      .k1             (cfg_k1[HIGH]),
      .k2             (cfg_k2[HIGH]),
      .connected      (lane_connected[HIGH])
    );
  end else begin : g_no_diagonal_high
    assign lane_connected[HIGH] = 1'b0;
  end

  // stage 7: mask with the ground class
  logic       own_object;
  logic [3:0] upper_object;
  logic [3:0] connection;

  assign own_object = ground_class == CLASS_OBJECT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_object <= '0;
    end else if (clear_start) begin
      upper_object <= '0;
    end else if (advance & stage7_valid) begin
      upper_object[stage7_head] <= own_object;
    end
  end

  assign connection[LEFT]  = own_object & stage_neighbor_valid[7][LEFT] & lane_connected[LEFT];
  assign connection[UPPER] = own_object & stage_neighbor_valid[7][UPPER] & lane_connected[UPPER]
                           & upper_object[stage7_head];
  assign connection[LOW]   = own_object & stage_neighbor_valid[7][LOW] & lane_connected[LOW];
  assign connection[HIGH]  = own_object & stage_neighbor_valid[7][HIGH] & lane_connected[HIGH];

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
  logic    skid_valid;
  logic    skid_clock;
  logic    out_free;

  assign result.head       = stage7_head;
  assign result.row        = stage7_row;
  assign result.column     = stage7_column;
  assign result.range      = stage7_range;
  assign result.height     = stage7_height;
  assign result.class_code = ground_class;
  assign result.connection = connection;
  assign result.left_label = stage_left_label[7];
  assign result.low_label  = (NEIGHBOR_DIRS >= 3) ? stage_low_label[7] : 9'd0;
  assign result.high_label = (NEIGHBOR_DIRS >= 4) ? stage_high_label[7] : 9'd0;

  assign out_free = ~fe_valid | be_ready;
  assign advance  = ~skid_valid;

  lidar_cg u_cg_skid (
    .clk     (clk),
    .enable  (~skid_valid & ~out_free & stage7_valid),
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
      fe_valid <= stage7_valid;
    end else if (stage7_valid) begin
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

// Return ingest, elevation lookup and the beat pipeline of the front end.
// Beats enter a pin register and, while the front end is held, a two-entry
// skid, then walk stages 1 to 6 together whenever advance is high. The
// elevation entry of the row is read as the beat leaves stage 0, and at
// stage 2 r*cos and r*sin are reduced to carry-save rows for the ground
// filter. ret_ready is a flop that only rises when the skid can take every
// beat that may still arrive after the next stall.
module ret_ingest
  import lidar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // return port
  input  logic        ret_valid,
  output logic        ret_ready,
  // Intensity and the reserved bits are carried by the port but never used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // control
  input  logic        ingest_en,
  input  logic        fe_clear_done,
  input  logic        advance,
  input  logic        output_busy,
  output logic        fe_idle,

  // elevation writes
  input  logic        elev_we,
  input  logic [7:0]  elev_row,
  input  logic [31:0] elev_data,

  // u_elev pins
  output logic        elev_en,
  output logic        elev_write,
  output logic [7:0]  elev_addr,
  output logic [31:0] elev_wr_data,
  input  logic [31:0] elev_rd_data,

  // beat at stage 0, read by the previous-column lane
  output logic        entry_valid,
  output logic [1:0]  entry_head,
  output logic [7:0]  entry_row,

  // stage 1
  output logic [7:0]  stage1_row,
  output logic [10:0] stage1_column,

  // stage 2
  output logic        stage2_valid,
  output logic [1:0]  stage2_head,
  output logic [7:0]  stage2_row,
  output logic [10:0] stage2_column,
  output logic [15:0] stage2_range,

  // stage 3: r*cos and r*sin as carry-save rows
  output logic [15:0]       stage3_range,
  output logic [1:0][31:0]  stage3_cosine,
  output logic [1:0][34:0]  stage3_sine,

  // stage 6
  output logic        stage6_valid,
  output logic [1:0]  stage6_head,
  output logic [7:0]  stage6_row,
  output logic [10:0] stage6_column,
  output logic [15:0] stage6_range,
  output logic        stage6_flag
);

  typedef struct packed {
    logic        flag;
    logic [1:0]  head;
    logic [10:0] column;
    logic [7:0]  row;
    logic [15:0] range;
  } beat_t;

  // pin registers
  beat_t pin_beat;
  logic  pin_valid;
  logic  pin_ready;
  logic  pin_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_beat  <= '0;
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_beat.flag   <= ret_data[RET_FLAG_BIT];
      pin_beat.head   <= ret_data[RET_HEAD_LSB +: 2];
      pin_beat.column <= ret_data[RET_COL_LSB +: COL_W];
      pin_beat.row    <= ret_data[RET_ROW_LSB +: ROW_W];
      pin_beat.range  <= ret_data[RET_RANGE_LSB +: RANGE_W];
      pin_valid       <= ret_valid;
      pin_ready       <= ret_ready;
    end
  end

  assign pin_live = pin_valid & pin_ready;

  // input skid
  beat_t      skid_first;
  beat_t      skid_second;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_push;
  logic       skid_pop;
  logic       first_load;
  logic       second_load;
  logic       first_clock;
  logic       second_clock;

  assign skid_pop        = advance & (skid_count != 2'd0);
  assign skid_push       = pin_live & ((skid_count != 2'd0) | ~advance);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  assign first_load  = (skid_count == 2'd0 & skid_push)
                     | (skid_count == 2'd1 & skid_pop & skid_push)
                     | (skid_count == 2'd2 & skid_pop);
  assign second_load = skid_push & ((skid_count == 2'd1 & ~skid_pop)
                                  | (skid_count == 2'd2 & skid_pop));

  lidar_cg u_cg_skid_first (
    .clk     (clk),
    .enable  (first_load),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  lidar_cg u_cg_skid_second (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_first <= '0;
    end else begin
      skid_first <= (skid_count == 2'd2) ? skid_second : pin_beat;
    end
  end

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_second <= '0;
    end else begin
      skid_second <= pin_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Stage 0 output: the skid drains first, so the order of beats is kept.
  // The macro read addresses are taken from this mux.
  beat_t entry_beat;

  assign entry_beat  = (skid_count != 2'd0) ? skid_first : pin_beat;
  assign entry_valid = (skid_count != 2'd0) | pin_live;
  assign entry_head  = entry_beat.head;
  assign entry_row   = entry_beat.row;

  // Ready only when the skid can still take the beat now in the pin register
  // and one more, since ready itself lags a stall by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= ingest_en & fe_clear_done
                 & ((skid_count_next == 2'd0)
                  | (skid_count_next == 2'd1 & ~ret_ready));
    end
  end

  // beat pipeline, stages 1 to 6
  beat_t [6:1] stage_beat;
  logic  [6:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat  <= '0;
      stage_valid <= '0;
    end else if (advance) begin
      stage_beat  <= {stage_beat[5:1], entry_beat};
      stage_valid <= {stage_valid[5:1], entry_valid};
    end
  end

  // elevation read as the beat leaves stage 0
  logic elev_read;
  logic elev_sampled;

  assign elev_read    = entry_valid & advance & ~elev_we;
  assign elev_en      = elev_read | elev_we;
  assign elev_write   = elev_we;
  assign elev_addr    = elev_we ? elev_row : entry_beat.row;
  assign elev_wr_data = elev_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elev_sampled <= 1'b0;
    end else begin
      elev_sampled <= elev_read;
    end
  end

  // capture at the macro pins, at stage 1
  logic [31:0] elev_pin;
  logic        elev_pin_clock;

  lidar_cg u_cg_elev_pin (
    .clk     (clk),
    .enable  (elev_sampled),
    .scan_en (scan_en),
    .gclk    (elev_pin_clock)
  );

  always_ff @(posedge elev_pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      elev_pin <= '0;
    end else begin
      elev_pin <= elev_rd_data;
    end
  end

  // The pin register takes the next read one cycle after the beat behind has
  // entered stage 1, so a beat held at stage 2 keeps its entry in a copy made
  // on the first held edge.
  logic [31:0] elev_hold;
  logic        elev_hold_clock;
  logic        held;
  logic [31:0] elevation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= ~advance;
    end
  end

  lidar_cg u_cg_elev_hold (
    .clk     (clk),
    .enable  (~advance & ~held),
    .scan_en (scan_en),
    .gclk    (elev_hold_clock)
  );

  always_ff @(posedge elev_hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      elev_hold <= '0;
    end else begin
      elev_hold <= elev_pin;
    end
  end

  assign elevation = held ? elev_hold : elev_pin;

  // Stage 2: r*cos and r*sin as sums of one row per range bit. The sine is
  // signed, so each row carries its sign bit inverted and the constant below
  // takes 2^15 off every row, modulo 2^35. That width keeps z = (r*sin) >>> 15
  // exact over 20 bits for the ground filter.
  localparam logic [34:0] SINE_OFFSET = 35'h7_8000_8000;

  function automatic logic [1:0][34:0] add3(input logic [34:0] first,
                                            input logic [34:0] second,
                                            input logic [34:0] third);
    add3[0] = first ^ second ^ third;
    add3[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // seventeen rows to two in six levels of 3:2 adders
  function automatic logic [1:0][34:0] reduce(input logic [16:0][34:0] rows);
    logic [11:0][34:0] level1;
    logic [7:0][34:0]  level2;
    logic [5:0][34:0]  level3;
    logic [3:0][34:0]  level4;
    logic [2:0][34:0]  level5;

    for (int i = 0; i < 5; i++) begin
      level1[2*i +: 2] = add3(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int i = 0; i < 4; i++) begin
      level2[2*i +: 2] = add3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i +: 2] = add3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2*i +: 2] = add3(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end

    level5[1:0] = add3(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];

    reduce = add3(level5[0], level5[1], level5[2]);
  endfunction

  logic [15:0]       range;
  logic [15:0]       cosine;
  logic [15:0]       sine;
  logic [16:0][34:0] cosine_rows;
  logic [16:0][34:0] sine_rows;
  logic [1:0][34:0]  cosine_sum;
  logic [1:0][34:0]  sine_sum;

  assign range  = stage_beat[2].range;
  assign cosine = elevation[15:0];
  assign sine   = elevation[31:16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      cosine_rows[i] = range[i] ? (35'(cosine) << i) : 35'd0;
      sine_rows[i]   = 35'({~(range[i] & sine[15]), sine[14:0] & {15{range[i]}}}) << i;
    end
    cosine_rows[16] = 35'd0;
    sine_rows[16]   = SINE_OFFSET;
  end

  assign cosine_sum = reduce(cosine_rows);
  assign sine_sum   = reduce(sine_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_cosine <= '0;
      stage3_sine   <= '0;
    end else if (advance) begin
      stage3_cosine[0] <= cosine_sum[0][31:0];
      stage3_cosine[1] <= cosine_sum[1][31:0];
      stage3_sine      <= sine_sum;
    end
  end

  // stage outputs
  assign stage1_row    = stage_beat[1].row;
  assign stage1_column = stage_beat[1].column;

  assign stage2_valid  = stage_valid[2];
  assign stage2_head   = stage_beat[2].head;
  assign stage2_row    = stage_beat[2].row;
  assign stage2_column = stage_beat[2].column;
  assign stage2_range  = stage_beat[2].range;

  assign stage3_range  = stage_beat[3].range;

  assign stage6_valid  = stage_valid[6];
  assign stage6_head   = stage_beat[6].head;
  assign stage6_row    = stage_beat[6].row;
  assign stage6_column = stage_beat[6].column;
  assign stage6_range  = stage_beat[6].range;
  assign stage6_flag   = stage_beat[6].flag;

  // Idle is only reported while ret_ready is low, because a beat can be on
  // the port in a cycle with ready high and nothing inside yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_idle <= 1'b1;
    end else begin
      fe_idle <= ~ret_ready & ~pin_live & (skid_count == 2'd0)
               & ~(|stage_valid) & ~output_busy;
    end
  end

endmodule

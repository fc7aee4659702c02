// Return ingest, elevation lookup and the beat pipeline of the front end.
// Beats enter a pin register and, while the front end is held, a two-entry
// skid, then walk stages 1 to 7 together whenever advance is high. The
// elevation entry of the row is read at stage 1 and turned into the ground
// distance d and the height z over stages 3 and 4, and into the 64 mm height
// at stage 5. ret_ready is a flop that only rises when the skid can take
// every beat that may still arrive after the next stall.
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

  // beat entering stage 1
  output logic        entry_valid,
  output logic [1:0]  entry_head,
  output logic [7:0]  entry_row,

  // stage 3
  output logic        stage3_valid,
  output logic [1:0]  stage3_head,
  output logic [7:0]  stage3_row,
  output logic [10:0] stage3_column,
  output logic [15:0] stage3_range,

  // stage 4
  output logic        stage4_valid,
  output logic [1:0]  stage4_head,
  output logic [10:0] stage4_column,

  // stage 5
  output logic [15:0] stage5_distance,
  output logic [16:0] stage5_z,

  // stage 7
  output logic        stage7_valid,
  output logic [1:0]  stage7_head,
  output logic [7:0]  stage7_row,
  output logic [10:0] stage7_column,
  output logic [15:0] stage7_range,
  output logic        stage7_flag,
  output logic [7:0]  stage7_height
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

  // beat pipeline, stages 1 to 7
  beat_t [7:1] stage_beat;
  logic  [7:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat  <= '0;
      stage_valid <= '0;
    end else if (advance) begin
      stage_beat  <= {stage_beat[6:1], entry_beat};
      stage_valid <= {stage_valid[6:1], entry_valid};
    end
  end

  // elevation read at stage 1
  logic elev_read;
  logic elev_sampled;

  assign elev_read    = stage_valid[1] & advance & ~elev_we;
  assign elev_en      = elev_read | elev_we;
  assign elev_write   = elev_we;
  assign elev_addr    = elev_we ? elev_row : stage_beat[1].row;
  assign elev_wr_data = elev_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elev_sampled <= 1'b0;
    end else begin
      elev_sampled <= elev_read;
    end
  end

  // capture at the macro pins, at stage 2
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
  // entered stage 2, so a beat held at stage 3 keeps its entry in a copy made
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

  // Stage 3: 8x8 partial products of r*cos and r*sin. Index bit 1 picks the
  // range byte and bit 0 the elevation byte, and only the products with the
  // high sine byte are signed.
  logic [7:0]              range_low;
  logic [7:0]              range_high;
  logic [3:0][15:0]        distance_part;
  logic [1:0][15:0]        height_part;
  logic [1:0][16:0]        height_signed_part;

  assign range_low  = stage_beat[3].range[7:0];
  assign range_high = stage_beat[3].range[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_part      <= '0;
      height_part        <= '0;
      height_signed_part <= '0;
    end else if (advance) begin
      distance_part[0]      <= range_low * elevation[7:0];
      distance_part[1]      <= range_low * elevation[15:8];
      distance_part[2]      <= range_high * elevation[7:0];
      distance_part[3]      <= range_high * elevation[15:8];
      height_part[0]        <= range_low * elevation[23:16];
      height_part[1]        <= range_high * elevation[23:16];
      height_signed_part[0] <= $signed({1'b0, range_low}) * $signed(elevation[31:24]);
      height_signed_part[1] <= $signed({1'b0, range_high}) * $signed(elevation[31:24]);
    end
  end

  // stage 4: d = (r*cos) >> 16, z = (r*sin) >>> 15
  logic [15:0]        distance_sum;
  logic [16:0]        height_sum;
  logic [15:0]        distance;
  logic signed [16:0] height;

  assign distance_sum = 16'(({distance_part[3], 16'd0}
                           + {8'd0, distance_part[2], 8'd0}
                           + {8'd0, distance_part[1], 8'd0}
                           + {16'd0, distance_part[0]}) >> 16);
  assign height_sum   = 17'(((33'($signed(height_signed_part[1])) << 16)
                           + (33'($signed(height_signed_part[0])) << 8)
                           + {9'd0, height_part[1], 8'd0}
                           + {17'd0, height_part[0]}) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      height   <= '0;
    end else if (advance) begin
      distance <= distance_sum;
      height   <= height_sum;
    end
  end

  // stage 5: 64 mm height, saturated
  logic signed [12:0] height_coarse;
  logic [7:0]         height_byte;
  logic [7:0]         stage6_height;

  assign height_coarse = height[16:4];

  always_comb begin
    if (height_coarse > 13'sd127) begin
      height_byte = 8'h7f;
    end else if (height_coarse < -13'sd128) begin
      height_byte = 8'h80;
    end else begin
      height_byte = height_coarse[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_height <= '0;
      stage7_height <= '0;
    end else if (advance) begin
      stage6_height <= height_byte;
      stage7_height <= stage6_height;
    end
  end

  // stage outputs
  assign stage3_valid  = stage_valid[3];
  assign stage3_head   = stage_beat[3].head;
  assign stage3_row    = stage_beat[3].row;
  assign stage3_column = stage_beat[3].column;
  assign stage3_range  = stage_beat[3].range;

  assign stage4_valid  = stage_valid[4];
  assign stage4_head   = stage_beat[4].head;
  assign stage4_column = stage_beat[4].column;

  assign stage5_distance = distance;
  assign stage5_z   = height;

  assign stage7_valid  = stage_valid[7];
  assign stage7_head   = stage_beat[7].head;
  assign stage7_row    = stage_beat[7].row;
  assign stage7_column = stage_beat[7].column;
  assign stage7_range  = stage_beat[7].range;
  assign stage7_flag   = stage_beat[7].flag;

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

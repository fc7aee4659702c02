// Ground removal for the four heads.
// A column start is found at stage 2, where the head's slope t and mount
// height H are copied from the settings. Stage 3 multiplies t by d while d is
// still in carry-save form, stage 4 folds in the carries dropped so far and
// stage 5 resolves u = z - td and v = z + td. Stage 6 closes the per-head loop
// in one cycle: a return is ground when u <= u_g and v >= v_g, and then
// becomes the head's new (u_g, v_g). The reference for stage 6 is picked at
// stage 5, with the result of the beat at stage 6 forwarded when it belongs
// to the same head.
module ground_filter
  import lidar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // settings
  input  logic [3:0][15:0]  cfg_slope,
  input  logic [3:0][15:0]  cfg_height,

  // stage 2
  input  logic              stage2_valid,
  input  logic [1:0]        stage2_head,
  input  logic [10:0]       stage2_column,

  // stage 3: r*cos and r*sin as carry-save rows
  input  logic [1:0][31:0]  stage3_cosine,
  input  logic [1:0][34:0]  stage3_sine,

  // stage 6
  input  logic              stage6_valid,
  input  logic [1:0]        stage6_head,
  input  logic              stage6_flag,
  output logic [1:0]        ground_class,
  output logic [7:0]        stage6_height
);

  function automatic logic [1:0][31:0] add3(input logic [31:0] first,
                                            input logic [31:0] second,
                                            input logic [31:0] third);
    add3[0] = first ^ second ^ third;
    add3[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // seventeen rows to two in six levels of 3:2 adders
  function automatic logic [1:0][31:0] reduce(input logic [16:0][31:0] rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    logic [2:0][31:0]  level5;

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

  function automatic logic [1:0][19:0] add3_short(input logic [19:0] first,
                                                  input logic [19:0] second,
                                                  input logic [19:0] third);
    add3_short[0] = first ^ second ^ third;
    add3_short[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Two rows and a carry-in over 20 bits. The upper half is added for both
  // carries out of the lower half, which shortens the chain at stage 5.
  function automatic logic [19:0] add_rows(input logic [1:0][19:0] rows,
                                           input logic       carry);
    logic [10:0] low;
    logic [9:0]  high_plain;
    logic [9:0]  high_plus;

    low        = {1'b0, rows[0][9:0]} + {1'b0, rows[1][9:0]} + {10'd0, carry};
    high_plain = rows[0][19:10] + rows[1][19:10];
    high_plus  = rows[0][19:10] + rows[1][19:10] + 10'd1;
    add_rows   = {low[10] ? high_plus : high_plain, low[9:0]};
  endfunction

  // column start at stage 2
  logic [3:0]        seen;
  logic [3:0][10:0]  last_column;
  logic [3:0][15:0]  slope_copy;
  logic [3:0][16:0]  floor_copy;
  logic              column_start;

  assign column_start = ~seen[stage2_head]
                      | (stage2_column != last_column[stage2_head]);

  // Only a column start changes a head's column, so the column registers
  // load through a gate that opens on it.
  logic column_clock;

  lidar_cg u_cg_column (
    .clk     (clk),
    .enable  (advance & stage2_valid & column_start),
    .scan_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      seen        <= '0;
      last_column <= '0;
    end else begin
      seen[stage2_head]        <= 1'b1;
      last_column[stage2_head] <= stage2_column;
    end
  end

  // per-head copies of t and -H, loaded at the head's column start
  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_copy
    logic [15:0] slope;
    logic [16:0] floor;
    logic        copy_clock;

    lidar_cg u_cg_copy (
      .clk     (clk),
      .enable  (advance & stage2_valid & (stage2_head == head) & column_start),
      .scan_en (scan_en),
      .gclk    (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge rst_n) begin
      if (!rst_n) begin
        slope <= '0;
        floor <= '0;
      end else begin
        slope <= cfg_slope[head];
        floor <= -{1'b0, cfg_height[head]};
      end
    end

    assign slope_copy[head] = slope;
    assign floor_copy[head] = floor;
  end

  logic [15:0] stage3_slope;
  logic        stage3_start;
  logic [1:0]  stage3_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_slope <= '0;
      stage3_start <= 1'b0;
      stage3_head  <= '0;
    end else if (advance) begin
      stage3_slope <= column_start ? cfg_slope[stage2_head] : slope_copy[stage2_head];
      stage3_start <= column_start;
      stage3_head  <= stage2_head;
    end
  end

  // Stage 3: d is the top half of the cosine rows plus the carry out of their
  // low halves. Each bit pair of the top halves is a digit of 0, 1 or 2 that
  // picks 0, t or 2t, so t*d is formed without the carry, which is added at
  // stage 4. The rows are exact because r*cos stays below 2^32.
  logic [15:0]       distance_sum;
  logic [15:0]       distance_carry;
  logic [16:0][31:0] slope_rows;
  // only the carries out of these low sums are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]       distance_low;
  logic [15:0]       height_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign distance_sum   = stage3_cosine[0][31:16];
  assign distance_carry = stage3_cosine[1][31:16];
  assign distance_low   = {1'b0, stage3_cosine[0][15:0]} + {1'b0, stage3_cosine[1][15:0]};
  assign height_low     = {1'b0, stage3_sine[0][14:0]} + {1'b0, stage3_sine[1][14:0]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (distance_sum[i] & distance_carry[i]) begin
        slope_rows[i] = 32'({stage3_slope, 1'b0}) << i;
      end else if (distance_sum[i] | distance_carry[i]) begin
        slope_rows[i] = 32'(stage3_slope) << i;
      end else begin
        slope_rows[i] = 32'd0;
      end
    end
    slope_rows[16] = 32'd0;
  end

  logic [1:0][31:0] stage4_product;
  logic             stage4_distance_carry;
  logic [15:0]      stage4_slope;
  logic [1:0][19:0] stage4_height;
  logic             stage4_height_carry;
  logic             stage4_start;
  logic [1:0]       stage4_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_product        <= '0;
      stage4_distance_carry <= 1'b0;
      stage4_slope          <= '0;
      stage4_height         <= '0;
      stage4_height_carry   <= 1'b0;
      stage4_start          <= 1'b0;
      stage4_head           <= '0;
    end else if (advance) begin
      stage4_product        <= reduce(slope_rows);
      stage4_distance_carry <= distance_low[16];
      stage4_slope          <= stage3_slope;
      stage4_height[0]      <= stage3_sine[0][34:15];
      stage4_height[1]      <= stage3_sine[1][34:15];
      stage4_height_carry   <= height_low[15];
      stage4_start          <= stage3_start;
      stage4_head           <= stage3_head;
    end
  end

  // Stage 4: td = (t*d) >> 14 and z = (r*sin) >>> 15 are each two rows plus
  // the carry out of the bits shifted away. u and v come out as two rows and
  // a carry-in, over 20 bits (u = z + ~td + 1). The free low bits of the
  // carry rows take the single-bit terms.
  logic [1:0][31:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]      product_low;
  logic [16:0]      height_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0]      slope_sum;
  logic [19:0]      slope_carry;
  logic [1:0][19:0] u_first;
  logic [1:0][19:0] u_second;
  logic [1:0][19:0] v_first;
  logic [1:0][19:0] v_second;

  assign product     = add3(stage4_product[0], stage4_product[1],
                            stage4_distance_carry ? 32'(stage4_slope) : 32'd0);
  assign product_low = {1'b0, product[0][13:0]} + {1'b0, product[1][13:0]};
  assign slope_sum   = {2'b00, product[0][31:14]};
  assign slope_carry = {2'b00, product[1][31:14]};

  always_comb begin
    u_first        = add3_short(stage4_height[0], stage4_height[1], ~slope_sum);
    u_first[1][0]  = stage4_height_carry;
    u_second       = add3_short(u_first[0], u_first[1], ~slope_carry);
    u_second[1][0] = 1'b1;
    v_first        = add3_short(stage4_height[0], stage4_height[1], slope_sum);
    v_first[1][0]  = stage4_height_carry;
    v_second       = add3_short(v_first[0], v_first[1], slope_carry);
  end

  assign height_value = stage4_height[0][16:0] + stage4_height[1][16:0]
                      + {16'd0, stage4_height_carry};

  logic [1:0][19:0]   stage5_u;
  logic [1:0][19:0]   stage5_v;
  logic               stage5_u_carry;
  logic               stage5_v_carry;
  logic signed [12:0] stage5_height;
  logic               stage5_start;
  logic [1:0]         stage5_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_u       <= '0;
      stage5_v       <= '0;
      stage5_u_carry <= 1'b0;
      stage5_v_carry <= 1'b0;
      stage5_height  <= '0;
      stage5_start   <= 1'b0;
      stage5_head    <= '0;
    end else if (advance) begin
      stage5_u       <= u_second;
      stage5_v       <= v_second;
      stage5_u_carry <= ~product_low[14];
      stage5_v_carry <= product_low[14];
      stage5_height  <= height_value[16:4];
      stage5_start   <= stage4_start;
      stage5_head    <= stage4_head;
    end
  end

  // stage 5: u, v and the 64 mm height
  logic [19:0]        u_total;
  logic [19:0]        v_total;
  logic [7:0]         height_byte;

  assign u_total = add_rows(stage5_u, stage5_u_carry);
  assign v_total = add_rows(stage5_v, stage5_v_carry);

  always_comb begin
    if (stage5_height > 13'sd127) begin
      height_byte = 8'h7f;
    end else if (stage5_height < -13'sd128) begin
      height_byte = 8'h80;
    end else begin
      height_byte = stage5_height[7:0];
    end
  end

  // Stage 5: reference for stage 6. A column start restarts from (-H, -H).
  // The beat now at stage 6 updates its head on the same edge, so its result
  // is taken when the heads match.
  logic [3:0][19:0]   ground_u;
  logic [3:0][19:0]   ground_v;
  logic signed [19:0] stage6_u;
  logic signed [19:0] stage6_v;
  logic signed [19:0] reference_u;
  logic signed [19:0] reference_v;
  logic               stage6_start;
  logic               ground;
  logic [19:0]        floor_value;
  logic               forward;
  logic [19:0]        next_reference_u;
  logic [19:0]        next_reference_v;

  assign floor_value = 20'($signed(floor_copy[stage5_head]));
  assign forward     = stage6_valid & (stage6_head == stage5_head);

  always_comb begin
    if (stage5_start | (forward & stage6_start & ~ground)) begin
      next_reference_u = floor_value;
      next_reference_v = floor_value;
    end else if (forward & ground) begin
      next_reference_u = stage6_u;
      next_reference_v = stage6_v;
    end else begin
      next_reference_u = ground_u[stage5_head];
      next_reference_v = ground_v[stage5_head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_u      <= '0;
      stage6_v      <= '0;
      reference_u   <= '0;
      reference_v   <= '0;
      stage6_start  <= 1'b0;
      stage6_height <= '0;
    end else if (advance) begin
      stage6_u      <= u_total;
      stage6_v      <= v_total;
      reference_u   <= next_reference_u;
      reference_v   <= next_reference_v;
      stage6_start  <= stage5_start;
      stage6_height <= height_byte;
    end
  end

  // stage 6: ground decision and the per-head loop
  assign ground = stage6_flag & (stage6_u <= reference_u) & (stage6_v >= reference_v);

  always_comb begin
    if (!stage6_flag) begin
      ground_class = CLASS_NONE;
    end else if (ground) begin
      ground_class = CLASS_GROUND;
    end else begin
      ground_class = CLASS_OBJECT;
    end
  end

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_point
    logic [19:0] point_u;
    logic [19:0] point_v;
    logic        point_clock;

    lidar_cg u_cg_point (
      .clk     (clk),
      .enable  (advance & stage6_valid & (stage6_head == head) & (ground | stage6_start)),
      .scan_en (scan_en),
      .gclk    (point_clock)
    );

    always_ff @(posedge point_clock or negedge rst_n) begin
      if (!rst_n) begin
        point_u <= '0;
        point_v <= '0;
      end else begin
        point_u <= ground ? stage6_u : 20'($signed(floor_copy[head]));
        point_v <= ground ? stage6_v : 20'($signed(floor_copy[head]));
      end
    end

    assign ground_u[head] = point_u;
    assign ground_v[head] = point_v;
  end

endmodule

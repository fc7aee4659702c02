// Ground removal for the four heads.
// A column start is found at stage 4, where the head's slope t and mount
// height H are copied from the settings, and t*d, u = z - td and v = z + td
// follow over stages 5 and 6. Stage 7 closes the per-head loop in one cycle:
// a return is ground when u <= u_g and v >= v_g, and then becomes the head's
// new (u_g, v_g). A column start restarts the head from (-H, -H) in the same
// cycle, so a beat right behind another of its head sees the state that beat
// has just left.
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

  // stage 4
  input  logic              stage4_valid,
  input  logic [1:0]        stage4_head,
  input  logic [10:0]       stage4_column,

  // stage 5
  input  logic [15:0]       stage5_distance,
  input  logic [16:0]       stage5_z,

  // stage 7
  input  logic              stage7_valid,
  input  logic [1:0]        stage7_head,
  input  logic              stage7_flag,
  output logic [1:0]        ground_class
);

  // column start at stage 4
  logic [3:0]        seen;
  logic [3:0][10:0]  last_column;
  logic [3:0][15:0]  slope_copy;
  logic [3:0][16:0]  floor_copy;
  logic              column_start;

  assign column_start = ~seen[stage4_head]
                      | (stage4_column != last_column[stage4_head]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen        <= '0;
      last_column <= '0;
    end else if (advance & stage4_valid) begin
      seen[stage4_head]        <= 1'b1;
      last_column[stage4_head] <= stage4_column;
    end
  end

  // per-head copies of t and -H, loaded at the head's column start
  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_copy
    logic [15:0] slope;
    logic [16:0] floor;
    logic        copy_clock;

    lidar_cg u_cg_copy (
      .clk     (clk),
      .enable  (advance & stage4_valid & (stage4_head == head) & column_start),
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

  logic [15:0] stage5_slope;
  logic        stage5_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_slope <= '0;
      stage5_start <= 1'b0;
    end else if (advance) begin
      stage5_slope <= column_start ? cfg_slope[stage4_head] : slope_copy[stage4_head];
      stage5_start <= column_start;
    end
  end

  // stage 5: byte partial products of t*d
  logic [23:0]        product_low;
  logic [23:0]        product_high;
  logic signed [16:0] stage6_z;
  logic               stage6_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
      stage6_z     <= '0;
      stage6_start <= 1'b0;
    end else if (advance) begin
      product_low  <= stage5_slope * stage5_distance[7:0];
      product_high <= stage5_slope * stage5_distance[15:8];
      stage6_z     <= stage5_z;
      stage6_start <= stage5_start;
    end
  end

  // stage 6: td = (t*d) >> 14, then u and v
  logic [17:0]        product;
  logic signed [19:0] slope_term;
  logic signed [19:0] stage7_u;
  logic signed [19:0] stage7_v;
  logic               stage7_start;

  assign product    = 18'(({product_high, 8'd0} + {8'd0, product_low}) >> 14);
  assign slope_term = $signed({2'b00, product});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_u     <= '0;
      stage7_v     <= '0;
      stage7_start <= 1'b0;
    end else if (advance) begin
      stage7_u     <= 20'(stage6_z) - slope_term;
      stage7_v     <= 20'(stage6_z) + slope_term;
      stage7_start <= stage6_start;
    end
  end

  // Stage 7: one-cycle loop per head. The -H copy is read here although it
  // loads at stage 4, which holds because the settings only change while the
  // pipeline is empty.
  logic [3:0][19:0]   ground_u;
  logic [3:0][19:0]   ground_v;
  logic signed [19:0] floor_value;
  logic signed [19:0] reference_u;
  logic signed [19:0] reference_v;
  logic               ground;

  assign floor_value = 20'($signed(floor_copy[stage7_head]));
  assign reference_u = stage7_start ? floor_value : $signed(ground_u[stage7_head]);
  assign reference_v = stage7_start ? floor_value : $signed(ground_v[stage7_head]);
  assign ground      = stage7_flag & (stage7_u <= reference_u) & (stage7_v >= reference_v);

  always_comb begin
    if (!stage7_flag) begin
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
      .enable  (advance & stage7_valid & (stage7_head == head) & (ground | stage7_start)),
      .scan_en (scan_en),
      .gclk    (point_clock)
    );

    always_ff @(posedge point_clock or negedge rst_n) begin
      if (!rst_n) begin
        point_u <= '0;
        point_v <= '0;
      end else begin
        point_u <= ground ? stage7_u : floor_value;
        point_v <= ground ? stage7_v : floor_value;
      end
    end

    assign ground_u[head] = point_u;
    assign ground_v[head] = point_v;
  end

endmodule

// Beam-angle test of one neighbour direction: b*K1 > a*K2
module beam_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // stage 3
  input  logic [15:0] range,
  input  logic [15:0] neighbor_range,

  // settings, K1 and K2 of this direction
  input  logic [15:0] k1,
  input  logic [15:0] k2,

  // stage 7
  output logic        connected
);

  // stage 3: order the pair
  logic [15:0] larger;
  logic [15:0] smaller;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger  <= '0;
      smaller <= '0;
    end else if (advance) begin
      larger  <= (range > neighbor_range) ? range : neighbor_range;
      smaller <= (range > neighbor_range) ? neighbor_range : range;
    end
  end

  // stage 4: byte partial products
  logic [23:0] smaller_low;
  logic [23:0] smaller_high;
  logic [23:0] larger_low;
  logic [23:0] larger_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smaller_low  <= '0;
      smaller_high <= '0;
      larger_low   <= '0;
      larger_high  <= '0;
    end else if (advance) begin
      smaller_low  <= smaller * k1[7:0];
      smaller_high <= smaller * k1[15:8];
      larger_low   <= larger * k2[7:0];
      larger_high  <= larger * k2[15:8];
    end
  end

  // stage 5: sums and compare
  logic [31:0] smaller_product;
  logic [31:0] larger_product;
  logic        stage6_connected;

  assign smaller_product = {smaller_high, 8'd0} + {8'd0, smaller_low};
  assign larger_product  = {larger_high, 8'd0} + {8'd0, larger_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_connected <= 1'b0;
      connected        <= 1'b0;
    end else if (advance) begin
      stage6_connected <= smaller_product > larger_product;
      connected        <= stage6_connected;
    end
  end

endmodule

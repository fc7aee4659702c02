// Beam-angle test of one neighbour direction: b*K1 > a*K2.
// The pair is ordered at stage 2 and both products are reduced to carry-save
// rows at stage 3. Stages 4 and 5 resolve the sign of b*K1 - a*K2 with a carry
// chain split in two, so the flag is registered for stage 6.
module beam_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // stage 2
  input  logic [15:0] range,
  input  logic [15:0] neighbor_range,

  // stage 3, the same beat's own range
  input  logic [15:0] stage3_range,

  // settings, K1 and K2 of this direction
  input  logic [15:0] k1,
  input  logic [15:0] k2,

  // stage 6
  output logic        connected
);

  // bits of the difference resolved at stage 4
  localparam int LOW_BITS = 15;

  function automatic logic [1:0][31:0] add3(input logic [31:0] first,
                                            input logic [31:0] second,
                                            input logic [31:0] third);
    add3[0] = first ^ second ^ third;
    add3[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Seventeen rows to two in six levels of 3:2 adders. The rows of a product
  // never sum past 32 bits, so no carry is lost at the top.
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

  // stage 2: order the pair
  logic [15:0] neighbor_copy;
  logic        own_larger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbor_copy <= '0;
      own_larger    <= 1'b0;
    end else if (advance) begin
      neighbor_copy <= neighbor_range;
      own_larger    <= range > neighbor_range;
    end
  end

  // stage 3: both products as carry-save rows
  logic [15:0]       larger;
  logic [15:0]       smaller;
  logic [16:0][31:0] smaller_rows;
  logic [16:0][31:0] larger_rows;
  logic [1:0][31:0]  smaller_sum;
  logic [1:0][31:0]  larger_sum;

  assign larger  = own_larger ? stage3_range : neighbor_copy;
  assign smaller = own_larger ? neighbor_copy : stage3_range;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      smaller_rows[i] = smaller[i] ? (32'(k1) << i) : 32'd0;
      larger_rows[i]  = larger[i] ? (32'(k2) << i) : 32'd0;
    end
    smaller_rows[16] = 32'd0;
    larger_rows[16]  = 32'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smaller_sum <= '0;
      larger_sum  <= '0;
    end else if (advance) begin
      smaller_sum <= reduce(smaller_rows);
      larger_sum  <= reduce(larger_rows);
    end
  end

  // Stage 4: x = b*K1 + ~(a*K2 sum row) + ~(a*K2 carry row) + 1, with 32-bit
  // complements, equals b*K1 - a*K2 + 2^33 - 1, so bit 33 of x is set exactly
  // when b*K1 > a*K2. The +1 goes into the free low bit of a carry row.
  logic [33:0] plus_sum;
  logic [33:0] plus_carry;
  logic [33:0] minus_sum;
  logic [33:0] minus_carry;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;
  logic [LOW_BITS:0] low_total;

  assign plus_sum    = {2'b00, smaller_sum[0]};
  assign plus_carry  = {2'b00, smaller_sum[1]};
  assign minus_sum   = {2'b00, ~larger_sum[0]};
  assign minus_carry = {2'b00, ~larger_sum[1]};

  always_comb begin
    first_sum       = plus_sum ^ plus_carry ^ minus_sum;
    first_carry     = ((plus_sum & plus_carry) | (plus_sum & minus_sum) | (plus_carry & minus_sum)) << 1;
    first_carry[0]  = 1'b1;
    second_sum      = first_sum ^ first_carry ^ minus_carry;
    second_carry    = ((first_sum & first_carry) | (first_sum & minus_carry) | (first_carry & minus_carry)) << 1;
    low_total       = {1'b0, second_sum[LOW_BITS-1:0]} + {1'b0, second_carry[LOW_BITS-1:0]};
  end

  logic [33-LOW_BITS:0] high_sum;
  logic [33-LOW_BITS:0] high_carry;
  logic                 low_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum   <= '0;
      high_carry <= '0;
      low_carry  <= 1'b0;
    end else if (advance) begin
      high_sum   <= second_sum[33:LOW_BITS];
      high_carry <= second_carry[33:LOW_BITS];
      low_carry  <= low_total[LOW_BITS];
    end
  end

  // stage 5: upper part of the chain
  logic [33-LOW_BITS:0] high_total;

  assign high_total = high_sum + high_carry + {{(33-LOW_BITS){1'b0}}, low_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      connected <= 1'b0;
    end else if (advance) begin
      connected <= high_total[33-LOW_BITS];
    end
  end

endmodule

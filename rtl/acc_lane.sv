// Accumulator lane for one word of every label, stages 12 to 15
// The lane reads its macro at stage 12, captures the word at the pins at 13,
// folds at 14 and writes back from registers at 15. A read can miss the three
// writes that are sampled on or after its own edge, so stage 13 picks the
// newest of them by label and stage 14 forwards it. The three lanes run in
// lockstep on the same operations, and WORD selects the fields (0 range,
// 1 height and rows, 2 columns, head and count).
module acc_lane #(
  parameter int WORD = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operation at stage 12
  input  logic        acc_valid,
  input  logic        acc_read,
  input  logic [1:0]  acc_kind,
  input  logic        acc_use_held,
  input  logic [8:0]  acc_label,
  input  logic [31:0] acc_word,

  // emitter read in a free slot
  input  logic        emit_req,
  input  logic [8:0]  emit_label,

  // macro pins
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  // forwarded word at stage 14, for the emitter
  output logic [31:0] fwd_word
);

  localparam logic [1:0] OP_NEW   = 2'd0;
  localparam logic [1:0] OP_JOIN  = 2'd1;
  localparam logic [1:0] OP_CHILD = 2'd2;

  // Column x lies further back from c than column y. Counted back from c,
  // the columns above c come before those at or below it, so three plain
  // compares replace the subtractions.
  function automatic logic further(input logic [10:0] x, input logic [10:0] y,
                                   input logic [10:0] column);
    if ((x > column) == (y > column)) begin
      return x < y;
    end
    return x > column;
  endfunction

  // Fold two words of this lane. For the column word, column is the
  // return's column c.
  function automatic logic [31:0] fold(input logic [31:0] mem, input logic [31:0] operand,
                                       input logic [10:0] column);
    logic [31:0] result;
    logic        mem_wrap;
    logic        op_wrap;
    logic [8:0]  count_sum;
    result = 32'd0;
    if (WORD == 0) begin
      result[15:0]  = (mem[15:0] < operand[15:0]) ? mem[15:0] : operand[15:0];
      result[31:16] = (mem[31:16] > operand[31:16]) ? mem[31:16] : operand[31:16];
    end else if (WORD == 1) begin
      result[7:0]   = (signed'(mem[7:0]) < signed'(operand[7:0])) ? mem[7:0] : operand[7:0];
      result[15:8]  = (signed'(mem[15:8]) > signed'(operand[15:8])) ? mem[15:8] : operand[15:8];
      result[23:16] = (mem[23:16] < operand[23:16]) ? mem[23:16] : operand[23:16];
      result[31:24] = (mem[31:24] > operand[31:24]) ? mem[31:24] : operand[31:24];
    end else begin
      // A word that has wrapped a whole revolution reaches back to c + 1.
      mem_wrap = mem[10:0] == column && mem[21:11] != column;
      op_wrap  = operand[10:0] == column && operand[21:11] != column;
      if (mem_wrap || op_wrap) begin
        result[10:0] = column + 11'd1;
      end else begin
        result[10:0] = further(operand[10:0], mem[10:0], column) ? operand[10:0] : mem[10:0];
      end
      result[21:11] = further(mem[21:11], operand[21:11], column) ? operand[21:11] : mem[21:11];
      result[23:22] = operand[23:22];
      count_sum     = {1'b0, mem[31:24]} + {1'b0, operand[31:24]};
      result[31:24] = count_sum[8] ? 8'd255 : count_sum[7:0];
    end
    return result;
  endfunction

  // stage 12 read port
  assign rd_en   = acc_read | emit_req;
  assign rd_addr = acc_read ? acc_label : emit_label;

  // stage 13
  logic        s13_valid;
  logic [1:0]  s13_kind;
  logic        s13_use_held;
  logic [8:0]  s13_label;
  logic [8:0]  s13_read_label;
  logic        s13_read;
  logic [31:0] s13_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s13_valid      <= 1'b0;
      s13_kind       <= OP_NEW;
      s13_use_held   <= 1'b0;
      s13_label      <= 9'd0;
      s13_read_label <= 9'd0;
      s13_read       <= 1'b0;
    end else begin
      s13_valid      <= acc_valid;
      s13_kind       <= acc_kind;
      s13_use_held   <= acc_use_held;
      s13_label      <= acc_label;
      s13_read_label <= rd_addr;
      s13_read       <= rd_en;
    end
  end

  // The data words of the lane are read only while the valid bit beside them
  // is set, so each loads on that bit through a clock gate. The control
  // fields stay on the common clock, since synthesis shares them between the
  // three lanes.
  logic s13_clk;

  lidar_cg u_cg_s13 (
    .clk     (clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .gclk    (s13_clk)
  );

  always_ff @(posedge s13_clk or negedge rst_n) begin
    if (!rst_n) begin
      s13_word <= 32'd0;
    end else begin
      s13_word <= acc_word;
    end
  end

  // pin register
  logic [31:0] pin_word;
  logic        pin_clk;

  lidar_cg u_cg_pin (
    .clk     (clk),
    .enable  (s13_read),
    .scan_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_word <= 32'd0;
    end else begin
      pin_word <= rd_data;
    end
  end

  // stage 14
  logic        s14_valid;
  logic [1:0]  s14_kind;
  logic        s14_use_held;
  logic [8:0]  s14_label;
  logic [31:0] s14_word;

  // writes sampled one and two edges ago
  logic        hist1_valid;
  logic [8:0]  hist1_label;
  logic [31:0] hist1_data;
  logic [31:0] hist2_data;

  // The forwarding source is chosen at stage 13 by label, newest write
  // first: the op now at stage 14, the write now issued and the one before.
  // The fold forwards by the label of its operation, which may have left the
  // read to the emitter, and the emitter's word by the label read.
  function automatic logic [3:0] source(input logic [8:0] label);
    if (s14_valid && s14_label == label) begin
      return 4'b0001;
    end else if (wr_en && wr_addr == label) begin
      return 4'b0010;
    end else if (hist1_valid && hist1_label == label) begin
      return 4'b0100;
    end
    return 4'b1000;
  endfunction

  logic [3:0] forward;
  logic [3:0] forward_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s14_valid    <= 1'b0;
      s14_kind     <= OP_NEW;
      s14_use_held <= 1'b0;
      s14_label    <= 9'd0;
      forward      <= 4'b1000;
      forward_read <= 4'b1000;
    end else begin
      s14_valid    <= s13_valid;
      s14_kind     <= s13_kind;
      s14_use_held <= s13_use_held;
      s14_label    <= s13_label;
      forward      <= source(s13_label);
      forward_read <= source(s13_read_label);
    end
  end

  logic s14_clk;

  lidar_cg u_cg_s14 (
    .clk     (clk),
    .enable  (s13_valid),
    .scan_en (scan_en),
    .gclk    (s14_clk)
  );

  always_ff @(posedge s14_clk or negedge rst_n) begin
    if (!rst_n) begin
      s14_word <= 32'd0;
    end else begin
      s14_word <= s13_word;
    end
  end

  logic [31:0] mem_word;

  assign mem_word = ({32{forward[0]}} & wr_data) | ({32{forward[1]}} & hist1_data) |
                    ({32{forward[2]}} & hist2_data) | ({32{forward[3]}} & pin_word);
  assign fwd_word = ({32{forward_read[0]}} & wr_data) | ({32{forward_read[1]}} & hist1_data) |
                    ({32{forward_read[2]}} & hist2_data) | ({32{forward_read[3]}} & pin_word);

  // fold
  logic [31:0] held;
  logic [31:0] operand;
  logic [31:0] folded;
  logic [31:0] child_word;
  logic [31:0] result;
  logic        held_load;

  assign operand = s14_use_held ? held : s14_word;
  assign folded  = fold(mem_word, operand, s14_word[10:0]);

  // a merged child keeps its words, except count 0 and last column c
  generate
    if (WORD == 2) begin : g_child_columns
      assign child_word = {8'd0, mem_word[23:22], s14_word[10:0], mem_word[10:0]};
    end else begin : g_child_same
      assign child_word = mem_word;
    end
  endgenerate

  always_comb begin
    case (s14_kind)
      OP_JOIN:  result = folded;
      OP_CHILD: result = child_word;
      default:  result = s14_word;
    endcase
  end

  // The held word collects the return and every merged child of a beat,
  // and the final join folds it into the root.
  assign held_load = s14_valid && s14_kind == OP_CHILD;

  logic held_clk;

  lidar_cg u_cg_held (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 32'd0;
    end else begin
      held <= folded;
    end
  end

  // stage 15 write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en       <= 1'b0;
      wr_addr     <= 9'd0;
      hist1_valid <= 1'b0;
      hist1_label <= 9'd0;
    end else begin
      wr_en       <= s14_valid;
      wr_addr     <= s14_label;
      hist1_valid <= wr_en;
      hist1_label <= wr_addr;
    end
  end

  logic write_clk;
  logic hist1_clk;
  logic hist2_clk;

  lidar_cg u_cg_write (
    .clk     (clk),
    .enable  (s14_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  lidar_cg u_cg_hist1 (
    .clk     (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .gclk    (hist1_clk)
  );

  lidar_cg u_cg_hist2 (
    .clk     (clk),
    .enable  (hist1_valid),
    .scan_en (scan_en),
    .gclk    (hist2_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= 32'd0;
    end else begin
      wr_data <= result;
    end
  end

  always_ff @(posedge hist1_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_data <= 32'd0;
    end else begin
      hist1_data <= wr_data;
    end
  end

  always_ff @(posedge hist2_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist2_data <= 32'd0;
    end else begin
      hist2_data <= hist1_data;
    end
  end

endmodule

// Pin registers of the two previous-column macros.
// The entry of row r is kept at address {head[0], r - 1}, so a beat leaving
// stage 0 reads its read-ahead row r + 1 at its own {head[0], row} (head[1]
// picks the macro) and the data is captured at the pins at the end of
// stage 1. Port B takes the registered back-end write, or the clear, which
// writes zero to all 512 entries of both macros in parallel. A read that meets
// a write of the same entry on the same edge is flagged so that the entry is
// ignored.
module prev_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // beat at stage 0
  input  logic        entry_valid,
  input  logic [1:0]  entry_head,
  input  logic [7:0]  entry_row,

  // back-end write
  input  logic        pw_valid,
  input  logic [1:0]  pw_head,
  input  logic [7:0]  pw_row,
  input  logic [31:0] pw_entry,

  // clear
  input  logic        clear_start,
  output logic        fe_clear_done,

  // u_prev0 pins
  output logic        prev0_rd_en,
  output logic [8:0]  prev0_rd_addr,
  input  logic [31:0] prev0_rd_data,
  output logic        prev0_wr_en,
  output logic [8:0]  prev0_wr_addr,
  output logic [31:0] prev0_wr_data,

  // u_prev1 pins
  output logic        prev1_rd_en,
  output logic [8:0]  prev1_rd_addr,
  input  logic [31:0] prev1_rd_data,
  output logic        prev1_wr_en,
  output logic [8:0]  prev1_wr_addr,
  output logic [31:0] prev1_wr_data,

  // read result, from the cycle after the read until the next read lands
  output logic [31:0] read_data,
  output logic        read_ignore
);

  // Read as the beat leaves stage 0. The address comes straight from the
  // ingest skid mux, since the rows are stored one address down.
  logic       read0;
  logic       read1;
  logic [8:0] read_address;

  assign read_address = {entry_head[0], entry_row};
  assign read0        = entry_valid & ~entry_head[1] & advance;
  assign read1        = entry_valid & entry_head[1] & advance;

  assign prev0_rd_en   = read0;
  assign prev1_rd_en   = read1;
  assign prev0_rd_addr = read_address;
  assign prev1_rd_addr = read_address;

  // write registers, one address down
  logic        write_valid;
  logic        write_macro;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_macro   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid   <= pw_valid;
      write_macro   <= pw_head[1];
      write_address <= {pw_head[0], pw_row - 8'd1};
      write_data    <= pw_entry;
    end
  end

  // clear counter
  logic       clearing;
  logic [8:0] clear_address;
  logic       clear_clock;

  // The gate opens only on clear_start or while clearing, so the count
  // needs no test of clearing.
  lidar_cg u_cg_clear (
    .clk     (clk),
    .enable  (clear_start | clearing),
    .scan_en (scan_en),
    .gclk    (clear_clock)
  );

  always_ff @(posedge clear_clock or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= '0;
      fe_clear_done <= 1'b0;
    end else if (clear_start) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      fe_clear_done <= 1'b0;
    end else begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clearing      <= 1'b0;
        fe_clear_done <= 1'b1;
      end
    end
  end

  // Port B: the clear wins over a back-end write, which cannot occur then.
  logic       write0;
  logic       write1;
  logic [8:0] port_b_address;

  assign write0         = clearing | (write_valid & ~write_macro);
  assign write1         = clearing | (write_valid & write_macro);
  assign port_b_address = clearing ? clear_address : write_address;

  assign prev0_wr_en   = write0;
  assign prev1_wr_en   = write1;
  assign prev0_wr_addr = port_b_address;
  assign prev1_wr_addr = port_b_address;
  assign prev0_wr_data = clearing ? 32'd0 : write_data;
  assign prev1_wr_data = clearing ? 32'd0 : write_data;

  // read and write of one entry on one edge
  logic collision;
  logic sampled0;
  logic sampled1;
  logic sampled_collision;

  assign collision = ((read0 & write0) | (read1 & write1))
                   & (read_address == port_b_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled0          <= 1'b0;
      sampled1          <= 1'b0;
      sampled_collision <= 1'b0;
    end else begin
      sampled0          <= read0;
      sampled1          <= read1;
      sampled_collision <= collision;
    end
  end

  // capture at the macro pins
  logic [31:0] pin0;
  logic [31:0] pin1;
  logic        pin0_clock;
  logic        pin1_clock;
  logic        data_macro;
  logic        data_collision;

  lidar_cg u_cg_pin0 (
    .clk     (clk),
    .enable  (sampled0),
    .scan_en (scan_en),
    .gclk    (pin0_clock)
  );

  lidar_cg u_cg_pin1 (
    .clk     (clk),
    .enable  (sampled1),
    .scan_en (scan_en),
    .gclk    (pin1_clock)
  );

  always_ff @(posedge pin0_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin0 <= '0;
    end else begin
      pin0 <= prev0_rd_data;
    end
  end

  always_ff @(posedge pin1_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin1 <= '0;
    end else begin
      pin1 <= prev1_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_macro     <= 1'b0;
      data_collision <= 1'b0;
    end else if (sampled0 | sampled1) begin
      data_macro     <= sampled1;
      data_collision <= sampled_collision;
    end
  end

  assign read_data   = data_macro ? pin1 : pin0;
  assign read_ignore = data_collision;

endmodule

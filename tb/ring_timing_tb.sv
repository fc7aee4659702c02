// Ring update timing at the ports, over drifting clock phase
`timescale 1ns/1ps

module ring_timing_tb;

  localparam real CLK_PERIOD_NS  = 8.47;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  UPDATES        = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [63:0]  ret_data = '0;
  logic         lbl_valid;
  logic [31:0]  lbl_data;
  logic         obj_valid;
  logic [127:0] obj_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_sin = 1'b0;
  logic         ring_sout;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic [8:0]   scan_out;

  lidar_seg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .lbl_valid    (lbl_valid),
    .lbl_ready    (1'b1),
    .lbl_data     (lbl_data),
    .obj_valid    (obj_valid),
    .obj_ready    (1'b1),
    .obj_data     (obj_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sin     (ring_sin),
    .ring_sout    (ring_sout),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // The two periods share no short multiple, so the phase of the update edge
  // against clk walks over the whole clk period across the updates.
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // empty cells of head 0, rows and columns in order
  logic [7:0]  row = '0;
  logic [10:0] column = '0;

  always @(posedge clk) begin
    if (ret_valid && ret_ready) begin
      row <= row + 8'd1;
      if (row == 8'd255) column <= column + 11'd1;
    end
  end
  assign ret_data = {18'd0, 1'b0, 2'd0, column, row, 24'd0};

  task automatic ring_step(input bit shift, input bit update, input bit sin);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    ring_sin    = sin;
    @(posedge ring_clk);
  endtask

  task automatic ring_frame(input logic [47:0] frame);
    for (int k = 47; k >= 0; k--) ring_step(1'b1, 1'b0, frame[k]);
    ring_step(1'b0, 1'b1, 1'b0);
    update_edge = $realtime;
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  realtime update_edge;
  realtime copy;
  realtime fall;
  realtime copy_earliest = 1.0e9;
  realtime copy_latest = 0.0;
  realtime earliest = 1.0e9;
  realtime latest = 0.0;
  int      measured = 0;

  // the core's copy of the update
  always @(posedge dut.u_sync.update_acknowledge) copy = $realtime;

  initial begin
    repeat (8) @(negedge clk);
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // enable, then traffic once the tables are clear
    ring_frame({4'd1, 4'd0, 8'd0, 32'd1});
    ret_valid = 1'b1;
    wait (ret_ready);
    repeat (200) @(posedge clk);

    // timeout updates, which stop ingest and drain but do not flush
    for (int n = 0; n < UPDATES; n++) begin
      if (!ret_ready) $fatal(1, "ret_ready low before update %0d", n);
      fork
        ring_frame({4'd2, 4'd0, 8'd0, 32'(8 + n % 2)});
        begin
          @(posedge ring_update);
          @(negedge ret_ready);
          fall = $realtime;
        end
      join
      wait (fall > 0.0);
      if (fall - update_edge < 0.0) $fatal(1, "ret_ready fell before the update edge");
      copy_earliest = copy - update_edge < copy_earliest ? copy - update_edge : copy_earliest;
      copy_latest   = copy - update_edge > copy_latest ? copy - update_edge : copy_latest;
      earliest = fall - update_edge < earliest ? fall - update_edge : earliest;
      latest   = fall - update_edge > latest ? fall - update_edge : latest;
      measured++;
      fall = 0.0;
      wait (ret_ready);
      repeat (37) @(posedge clk);
    end

    $display("ring timing: %0d updates, copy and acknowledge %.1f to %.1f ns, ret_ready low %.1f to %.1f ns after the update edge",
             measured, copy_earliest, copy_latest, earliest, latest);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ring timing: no end after 50 ms");
  end

endmodule


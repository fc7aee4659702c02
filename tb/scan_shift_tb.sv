`timescale 1ns/1ps

// Scan shift of every chain at once on the gate netlist
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         ret_ready;
  logic         lbl_valid;
  logic [31:0]  lbl_data;
  logic         obj_valid;
  logic [127:0] obj_data;
  logic         ring_sout;

  lidar_seg dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ret_valid    (1'b0),
    .ret_ready    (ret_ready),
    .ret_data     (64'd0),
    .lbl_valid    (lbl_valid),
    .lbl_ready    (1'b0),
    .lbl_data     (lbl_data),
    .obj_valid    (obj_valid),
    .obj_ready    (1'b0),
    .obj_data     (obj_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_sin     (1'b0),
    .ring_sout    (ring_sout),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both domains shift at the scan period, so one clock drives both.
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // The next bit goes in at the falling edge, just after scan_out is logged.
  int cycles;
  int seed;
  string trace_path;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)
        || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "scan_shift_tb needs +cycles, +seed and +trace");
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_path);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 9'($random(seed));
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule

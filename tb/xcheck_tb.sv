`timescale 1ns/1ps

// Four-state reset check of the gate netlist's control outputs
module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 8.47;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 3.3;
  // minimum reset lengths of the specification (Clocks, resets and modes)
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  ENABLE_WAIT    = 400;
  localparam int  READY_CYCLES   = 200;
  localparam int  BEATS          = 512;
  localparam int  BEAT_BUDGET    = 4 * BEATS;
  localparam int  FIRST_COLUMN   = 100;
  localparam logic [47:0] ENABLE_FRAME = {4'd1, 4'd0, 8'd0, 32'd1};

  // Ports, every input at a known value
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [63:0]  ret_data = '0;
  logic         lbl_valid;
  logic         lbl_ready = 1'b0;
  logic [31:0]  lbl_data;
  logic         obj_valid;
  logic         obj_ready = 1'b0;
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
    .lbl_ready    (lbl_ready),
    .lbl_data     (lbl_data),
    .obj_valid    (obj_valid),
    .obj_ready    (obj_ready),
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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Faults, and per output the first unknown cycle and the count
  localparam int OUTPUTS = 6;
  int faults = 0;
  int unknown_first [OUTPUTS];
  int unknown_count [OUTPUTS];

  function automatic void fault(string message);
    faults++;
    $display("XFAULT %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string output_name(int which);
    case (which)
      0: return "ret_ready";
      1: return "lbl_valid";
      2: return "obj_valid";
      3: return "lbl_data while lbl_valid";
      4: return "obj_data while obj_valid";
      default: return "ring_sout";
    endcase
  endfunction

  function automatic void unknown(int which, bit known, int cycle);
    if (known) return;
    if (unknown_count[which] == 0) unknown_first[which] = cycle;
    unknown_count[which]++;
  endfunction

  // Checks from each side's release on, sampled mid-cycle
  bit core_live = 1'b0;
  bit ring_live = 1'b0;
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(negedge clk) if (core_live) begin
    core_cycle++;
    unknown(0, !$isunknown(ret_ready), core_cycle);
    unknown(1, !$isunknown(lbl_valid), core_cycle);
    unknown(2, !$isunknown(obj_valid), core_cycle);
    unknown(3, lbl_valid !== 1'b1 || !$isunknown(lbl_data), core_cycle);
    unknown(4, obj_valid !== 1'b1 || !$isunknown(obj_data), core_cycle);
  end

  always @(negedge ring_clk) if (ring_live) begin
    ring_cycle++;
    unknown(5, !$isunknown(ring_sout), ring_cycle);
  end

  // Resets of the specification's minimum length, applied together. With
  // +core_after_ring the core leaves reset only after the ring has.
  initial begin
    if ($test$plusargs("core_after_ring")) wait (ring_live);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (ret_ready !== 1'b0 || lbl_valid !== 1'b0 || obj_valid !== 1'b0)
      fault($sformatf("ret_ready %b, lbl_valid %b, obj_valid %b at the end of core reset",
                      ret_ready, lbl_valid, obj_valid));
    rst_n = 1'b1;
    core_live = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    if (ring_sout !== 1'b0) fault($sformatf("ring_sout %b at the end of ring reset", ring_sout));
    ring_rst_n = 1'b1;
    ring_live = 1'b1;
  end

  // Ring access: inputs change at the falling edge and act at the next rising one
  task automatic ring_step(input bit shift, input bit capture, input bit update, input bit sin);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_sin = sin;
    @(posedge ring_clk);
  endtask

  task automatic ring_exchange(input logic [47:0] frame, output logic [47:0] status);
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    for (int k = 47; k >= 0; k--) begin
      ring_step(1'b1, 1'b0, 1'b0, frame[k]);
      status[k] = ring_sout;
    end
  endtask

  // Beats of head 0 without echoes, whole columns in row order
  function automatic logic [63:0] beat(int number);
    logic [10:0] column = 11'(FIRST_COLUMN + number / 256);
    logic [7:0]  row = 8'(number % 256);
    return {18'd0, 1'b0, 2'd0, column, row, 8'd0, 16'd0};
  endfunction

  int beats_taken = 0;
  int labels_taken = 0;

  always @(posedge clk) begin
    if (ret_valid === 1'b1 && ret_ready === 1'b1) beats_taken++;
    if (lbl_valid === 1'b1 && lbl_ready === 1'b1) labels_taken++;
  end

  // Idle through the clear, enable over the ring, send two columns, then drain
  logic [47:0] status_before;
  logic [47:0] status_after;
  int ready_cycle = -1;

  initial begin
    wait (core_live && ring_live);
    repeat (CLEAR_CYCLES + 64) @(posedge clk);

    ring_exchange(ENABLE_FRAME, status_before);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);

    for (int cycle = 0; cycle < ENABLE_WAIT && ready_cycle < 0; cycle++) begin
      @(negedge clk);
      if (ret_ready === 1'b1) ready_cycle = core_cycle;
    end

    ring_exchange(48'd0, status_after);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);

    // The label sink stalls one cycle in four.
    @(negedge clk);
    obj_ready = 1'b1;
    for (int cycle = 0; cycle < BEAT_BUDGET && beats_taken < BEATS; cycle++) begin
      ret_valid = 1'b1;
      ret_data = beat(beats_taken);
      lbl_ready = cycle % 4 != 3;
      @(negedge clk);
    end
    ret_valid = 1'b0;
    ret_data = '0;
    lbl_ready = 1'b1;
    repeat (READY_CYCLES) @(posedge clk);
    @(negedge clk);

    if (labels_taken != beats_taken)
      fault($sformatf("%0d label words for %0d accepted beats", labels_taken, beats_taken));

    if (ready_cycle < 0) fault("ret_ready did not rise after the enable frame");
    for (int which = 0; which < OUTPUTS; which++)
      if (unknown_count[which] > 0)
        $display("XUNKNOWN %s unknown from %s cycle %0d, in %0d cycles", output_name(which),
                 which == OUTPUTS - 1 ? "ring" : "core", unknown_first[which], unknown_count[which]);
    $display("XCHECK core_cycles=%0d ring_cycles=%0d ret_ready_at=%0d beats=%0d labels=%0d status_before=%h status_after=%h",
             core_cycle, ring_cycle, ready_cycle, beats_taken, labels_taken, status_before, status_after);
    $finish;
  end

endmodule

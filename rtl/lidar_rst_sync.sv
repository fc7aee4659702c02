// Reset synchronizer: both edges of the reset pass three flops in the
// destination domain, so every register of the domain enters and leaves
// reset on the same edge. test_mode hands the port straight through.
module lidar_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage3;

endmodule

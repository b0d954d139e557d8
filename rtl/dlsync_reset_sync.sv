// Reset synchronizer

module dlsync_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Assert and release in step with clk
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset
  assign rst = test_mode ? ~rst_n : stage2;

endmodule

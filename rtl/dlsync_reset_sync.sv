// Reset synchronizer

module dlsync_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_raw;
  logic normal_mode;
  logic stage1;
  logic stage2;

  // Invert the port reset and the test mode with kit cells
  INVx1_ASAP7_75t_R reset_invert (
    .A (rst_n),
    .Y (reset_raw)
  );

  INVx1_ASAP7_75t_R mode_invert (
    .A (test_mode),
    .Y (normal_mode)
  );

  // Assert and release in step with clk
  always_ff @(posedge clk) begin
    stage1 <= reset_raw;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset. The selection is a kept kit cell, so that with
  // test_mode at 0 the raw reset stops at its pin and reaches only the synchronizer.
  AO22x1_ASAP7_75t_R bypass_select (
    .A1 (test_mode),
    .A2 (reset_raw),
    .B1 (normal_mode),
    .B2 (stage2),
    .Y  (rst)
  );

endmodule

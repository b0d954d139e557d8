// Coefficient SRAM wrapper
//
// The macro's clock passes through a clock gate of its own, opened by the registered ce of the access, so
// that the macro is clocked only on the edges that access it: its view charges the clock pin's energy on
// every edge, whatever ce is. The driver of ce registers it one cycle ahead of the access and resets it, so
// the gate's latch takes a known enable while the clock is low ahead of that edge. scan_en opens the gate
// while scan chains shift, as at every other gate.

module dlsync_sram_64x21 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic gated_clk;

  dlsync_clock_gate clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x21 sram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

endmodule

// Data-pin monitor of every SRAM, bound into the SRAM wrappers of the RTL for
// `make sram-data`.
//
// At each rising clock edge it compares the write data at the SRAM's pins
// with their value at the edge before. A change between two edges at neither
// of which the SRAM writes (ce and we both high) is a change at an idle SRAM's
// data pins: it costs power and writes nothing. The specification's power
// section asks that every SRAM's write data hold between accesses, and that an
// energy bank's data stay still while another bank writes. The return to zero
// of an energy bank's gated data right after its own write is allowed, since
// the bank wrote at the edge before. Edges at which either value holds an
// unknown bit, before the first write data is loaded, are not compared and not
// counted.
//
// At the end of the run each instance prints one line that
// scripts/sram_data_pins.py reads:
//   data-pins: <instance> writes <n> idle_changes <n> known_edges <n>
module sram_data_monitor #(
  parameter int W = 128
) (
  input logic         clk,
  input logic         ce,
  input logic         we,
  input logic [W-1:0] wdata
);
  logic [W-1:0] last_wdata;
  logic         last_write = 1'b0;
  int unsigned  writes = 0;
  int unsigned  idle_changes = 0;
  int unsigned  known_edges = 0;

  always @(posedge clk) begin
    if (!$isunknown(last_wdata) && !$isunknown(wdata)) begin
      known_edges++;
      if (!(ce && we) && !last_write && wdata !== last_wdata) idle_changes++;
    end
    if (ce && we) writes++;
    last_wdata <= wdata;
    last_write <= ce && we;
  end

  final $display("data-pins: %m writes %0d idle_changes %0d known_edges %0d", writes, idle_changes, known_edges);
endmodule

bind dlsync_sram_256x128 sram_data_monitor #(.W(128)) data_monitor (.clk(clk), .ce(ce), .we(we), .wdata(wdata));
bind dlsync_sram_64x256  sram_data_monitor #(.W(256)) data_monitor (.clk(clk), .ce(ce), .we(we), .wdata(wdata));
bind dlsync_sram_64x21   sram_data_monitor #(.W(21))  data_monitor (.clk(clk), .ce(ce), .we(we), .wdata(wdata));

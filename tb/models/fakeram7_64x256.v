// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:63];
  integer i;

  // Start with unknown contents
  initial begin
    for (i = 0; i < 64; i = i + 1)
      mem[i] = {256{1'bx}};
    rd_out = {256{1'bx}};
  end

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      // Drive unknown data while disabled
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b1) begin
      // Corrupt everything a write could reach when the enable is unknown
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i < 64; i = i + 1)
          mem[i] <= {256{1'bx}};
    end else if (^addr_in === 1'bx) begin
      // Read nothing and corrupt everything on an unknown address
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i < 64; i = i + 1)
          mem[i] <= {256{1'bx}};
    end else begin
      // Return the old word and store the whole new word
      rd_out <= mem[addr_in];
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= {256{1'bx}};
    end
  end

endmodule

// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;
  localparam int CHECKED = 96;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] fft_data;
  wire         fft_ant;
  wire         fft_valid;
  wire         fft_sym;
  wire  [23:0] tim_timing;
  wire         tim_strobe;
  wire         tim_lock;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Shift with every clock port on one tester clock, resets released and the bypasses on
  dlsync dut (
    .clk_core   (clk),
    .clk_half   (clk),
    .clk_dfe    (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_half_n (1'b1),
    .rst_dfe_n  (1'b1),
    .rst_reg_n  (1'b1),
    .dfe_data   (128'd0),
    .dfe_valid  (1'b0),
    .dfe_slot   (1'b0),
    .fft_data   (fft_data),
    .fft_ant    (fft_ant),
    .fft_valid  (fft_valid),
    .fft_sym    (fft_sym),
    .tim_timing (tim_timing),
    .tim_strobe (tim_strobe),
    .tim_lock   (tim_lock),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int lengths [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Alternating bits, a walking one, pairs, then a pseudo-random tail
  function automatic logic pattern(int chain, int cycle, ref logic [15:0] lfsr);
    if (cycle < 16)
      return cycle[0];
    if (cycle < 48)
      return cycle == 16 + (chain * 5) % 32;
    if (cycle < 64)
      return cycle[1];
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // Find the length and polarity that the output follows, for the report of a failing chain
  function automatic string diagnosis(int chain, int cycles);
    for (int length = 1; length < cycles - 16; length++)
      for (int flip = 0; flip < 2; flip++) begin
        bit same = 1;
        for (int cycle = length - 1; cycle < cycles && same; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ flip[0]))
            same = 0;
        if (same)
          return $sformatf("the output follows a chain of %0d %s", length, flip ? "inverting" : "plain");
      end
    return "the output follows no chain length";
  endfunction

  initial begin
    string file;
    int longest;
    int cycles;
    int errors;
    int failed_chains;
    logic [15:0] lfsr [CHAINS];

    // Read the chain lengths that the stitch reported
    if (!$value$plusargs("chains=%s", file))
      $fatal(1, "scan_shift: no +chains=FILE");
    $readmemh(file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0)
        $fatal(1, "scan_shift: no length for chain %0d in %s", chain, file);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h0f31);
    end
    cycles = longest + CHECKED;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift: chains of %0d flops are longer than the bench", longest);
    $display("scan_shift: %0d chains of %0d to %0d flops, shifting %0d cycles", CHAINS,
             lengths.min()[0], longest, cycles);

    // Shift: set the inputs while the clock is low, and sample the outputs half a period after each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern(chain, cycle, lfsr[chain]);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      if (cycle % 256 == 255)
        $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Each flop inverts, so the bit sent L cycles back leaves a chain of L flops inverted L times
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic logic flip = length[0];
      errors = 0;
      for (int cycle = length - 1; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ flip)) begin
          if (errors < 3)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[chain][cycle],
                     sent[chain][cycle - length + 1] ^ flip);
          errors++;
        end
      if (errors == 0) begin
        $display("scan_shift: chain %2d: %0d flops, %0d bits checked, %s", chain, length, cycles - length + 1,
                 flip ? "inverted" : "not inverted");
      end else begin
        failed_chains++;
        $display("scan_shift: chain %2d: FAIL %0d of %0d bits wrong; %s", chain, errors, cycles - length + 1,
                 diagnosis(chain, cycles));
      end
    end
    if (failed_chains > 0)
      $error("scan_shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("scan_shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

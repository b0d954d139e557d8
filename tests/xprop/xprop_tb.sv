// Unknown control outputs after reset
`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_PERIOD = 941;
  localparam int DFE_PERIOD = 4069;
  localparam int REG_PERIOD = 4000;
  localparam int RESET_CYCLES = 24;
  localparam int WATCHED_CYCLES = 400;
  localparam int SCAN_CYCLES = 800;
  localparam int ACK_TIMEOUT = 100;
  localparam logic [11:0] STATUS_ADDR = 12'h008;

  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] fft_data;
  wire         fft_ant;
  wire         fft_valid;
  wire         fft_sym;
  wire  [23:0] tim_timing;
  wire         tim_strobe;
  wire         tim_lock;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Functional mode with quiet inputs but the register port
  dlsync dut (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .clk_dfe    (clk_dfe),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .rst_dfe_n  (rst_dfe_n),
    .rst_reg_n  (rst_reg_n),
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
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Make clk_half from the clk_core process, so that every half edge rises with a core edge
  initial forever begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    clk_half = ~clk_half;
    #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b0;
  end
  always #(DFE_PERIOD / 2) clk_dfe = ~clk_dfe;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(tim_strobe)) names = {names, " tim_strobe"};
    if ($isunknown(tim_lock)) names = {names, " tim_lock"};
    if ($isunknown(fft_valid)) names = {names, " fft_valid"};
    if ($isunknown(fft_sym)) names = {names, " fft_sym"};
    if ($isunknown(fft_ant)) names = {names, " fft_ant"};
    if ($isunknown(reg_ack)) names = {names, " reg_ack"};
    return names;
  endfunction

  initial begin
    int unknown_cycles;
    int scan_cycles = 0;
    int waited;
    bit status_bad = 1'b0;
    logic [31:0] status_value;
    string first;
    string bits;

    // Hold every reset over the same span as the main testbench, then release each on a falling edge of its clock
    $display("xprop: resets asserted for %0d clk_dfe cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_dfe);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_core) rst_half_n = 1'b1;
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk_dfe) rst_dfe_n = 1'b1;
    $display("xprop: resets released at %0t ps", $time);

    // Let the reset synchronizers and the ports settle before watching
    repeat (16) @(posedge clk_dfe);

    // Watch the control outputs just ahead of every core edge
    unknown_cycles = 0;
    first = "";
    for (int cycle = 0; cycle < WATCHED_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (unknown_outputs() != "") begin
        if (unknown_cycles == 0)
          first = $sformatf("at %0t ps:%s", $time, unknown_outputs());
        unknown_cycles++;
      end
    end
    $display("xprop: watched %0d clk_core cycles, from %0t ps", WATCHED_CYCLES, $time - WATCHED_CYCLES * CORE_PERIOD);
    if (unknown_cycles > 0)
      $error("xprop: FAIL unknown control outputs in %0d cycles, first %s", unknown_cycles, first);
    else
      $display("xprop: no control output is unknown after reset");

    // Read STATUS through the register port, so that the sticky flags after reset reach reg_rdata
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = STATUS_ADDR;
    @(negedge clk_reg) reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    status_value = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      status_bad = 1'b1;
      $error("xprop: FAIL no reg_ack to the STATUS read in %0d clk_reg cycles", ACK_TIMEOUT);
    end else if ($isunknown(status_value)) begin
      status_bad = 1'b1;
      bits = "";
      for (int bit_index = 31; bit_index >= 0; bit_index--)
        if ($isunknown(status_value[bit_index]))
          bits = {bits, $sformatf(" %0d", bit_index)};
      $error("xprop: FAIL unknown bits in the STATUS read data:%s (reg_rdata %b)", bits, status_value);
    end else begin
      $display("xprop: STATUS reads 0x%08h after %0d clk_reg cycles, no bit unknown", status_value, waited);
    end

    // Close the handshake before the scan shift
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      status_bad = 1'b1;
      $error("xprop: FAIL reg_ack still high %0d clk_reg cycles after the request fell", ACK_TIMEOUT);
    end

    // Judge the scan outputs, which the block gates with scan_mode. Shift random data through the chains
    // meanwhile for 600 clk_core cycles, more than the 537 flops of a chain, so that the ends of the chains on
    // clk_core carry shifted data and not only their state after reset.
    scan_cycles = 0;
    first = "";
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (scan_out !== 16'd0) begin
        if (scan_cycles == 0)
          first = $sformatf("at %0t ps: %b", $time, scan_out);
        scan_cycles++;
      end
      scan_en = cycle >= SCAN_CYCLES / 4;
      scan_in = 16'($urandom);
    end
    $display("xprop: watched scan_out for %0d clk_core cycles, %0d of them with scan_en high", SCAN_CYCLES,
             SCAN_CYCLES - SCAN_CYCLES / 4);
    if (scan_cycles > 0)
      $error("xprop: FAIL scan_out is not 0 in functional mode in %0d cycles, first %s", scan_cycles, first);
    else
      $display("xprop: scan_out is 0 in functional mode");
    if (unknown_cycles > 0 || status_bad || scan_cycles > 0)
      $display("xprop: FAIL");
    else
      $display("xprop: PASS");
    $finish;
  end

endmodule

// Register core: the UNLOCK flag
`timescale 1ps/1ps

module registers_core_tb;

  localparam int CORE_PERIOD = 941;
  localparam int DONE_TIMEOUT = 32;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] ID_RELEASE = 32'h444C_5307;
  localparam int UNLOCK = 11;

  // The request passes two synchronizer flops and is taken at the next edge, so an access executes (exec and
  // write high) in the cycle that follows the third clk_core edge after cross_req rises
  localparam int REQUEST_TO_EXEC = 3;

  logic        clk_core = 1'b0;
  logic        rst_core = 1'b1;
  logic        cross_req = 1'b0;
  logic        cross_we = 1'b0;
  logic [11:0] cross_addr = '0;
  logic [31:0] cross_wdata = '0;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        port_reset_req = 1'b0;
  logic        port_reset_ack = 1'b0;
  logic        core_reset_req;
  logic        core_reset_ack;
  logic        status_unlock = 1'b0;

  int cycle = 0;
  int checks = 0;
  int wrong = 0;
  bit trace = 1'b0;

  dlsync_registers_core dut (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_done     (cross_done),
    .cross_rdata    (cross_rdata),
    .port_reset_req (port_reset_req),
    .port_reset_ack (port_reset_ack),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
    .enable         (),
    .preamble       (),
    .round_shift    (),
    .win_start      (),
    .win_log2       (),
    .frames_log2    (),
    .loss_frames    (),
    .thresh         (),
    .base           (),
    .sym_len        (),
    .status_lock    (1'b0),
    .status_aligned (1'b0),
    .status_range   (1'b0),
    .status_void    (1'b0),
    .status_unlock  (status_unlock),
    .status_timing  (24'd0),
    .status_applied (16'd0),
    .hm_pre_req     (),
    .hm_pre_we      (),
    .hm_pre_addr    (),
    .hm_pre_wdata   (),
    .hm_pre_done    (1'b0),
    .hm_pre_rdata   (32'd0),
    .hm_ene_req     (),
    .hm_ene_we      (),
    .hm_ene_addr    (),
    .hm_ene_wdata   (),
    .hm_ene_done    (1'b0),
    .hm_ene_rdata   (32'd0),
    .hm_res_req     (),
    .hm_res_we      (),
    .hm_res_sel     (),
    .hm_res_addr    (),
    .hm_res_wdata   (),
    .hm_res_done    (1'b0),
    .hm_res_rdata   (32'd0)
  );

  initial forever begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b0;
  end

  // Trace the flag at every edge of a traced step
  always @(posedge clk_core) begin
    logic event_in, write_in, clear_in, flag_before;
    cycle++;
    event_in = status_unlock;
    write_in = dut.write;
    clear_in = dut.write & dut.select_status & dut.access_wdata[UNLOCK];
    flag_before = dut.unlock_flag;
    #1;
    if (trace)
      $display("registers_core_tb:   cycle %0d: status_unlock %b write %b clear %b, UNLOCK %b -> %b",
               cycle, event_in, write_in, clear_in, flag_before, dut.unlock_flag);
  end

  function automatic void check(string name, bit good, string seen);
    checks++;
    if (good) begin
      $display("registers_core_tb: %s: ok (%s)", name, seen);
    end else begin
      wrong++;
      $display("registers_core_tb: %s: WRONG, %s", name, seen);
    end
  endfunction

  // Run one access through the request handshake, with an UNLOCK event in its execute cycle if asked
  task automatic access(input logic write_access, input logic [11:0] addr, input logic [31:0] data,
                        input bit with_event, output logic [31:0] rdata, output bit event_met_clear);
    int waited;

    @(negedge clk_core);
    cross_we = write_access;
    cross_addr = addr;
    cross_wdata = data;
    cross_req = 1'b1;

    repeat (REQUEST_TO_EXEC) @(posedge clk_core);
    @(negedge clk_core);
    status_unlock = with_event;

    // Sample the execute cycle at its closing edge, before the flops take their new values
    @(posedge clk_core);
    event_met_clear = status_unlock & dut.write & dut.select_status & dut.access_wdata[UNLOCK];
    if (dut.exec !== 1'b1)
      check($sformatf("access to 0x%03h executes %0d edges after the request", addr, REQUEST_TO_EXEC), 1'b0,
            $sformatf("exec is %b at cycle %0d", dut.exec, cycle));
    @(negedge clk_core);
    status_unlock = 1'b0;

    // Close the handshake
    waited = 0;
    while (cross_done !== 1'b1 && waited < DONE_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (cross_done !== 1'b1)
      check($sformatf("access to 0x%03h is acknowledged", addr), 1'b0, $sformatf("no cross_done in %0d cycles", waited));
    rdata = cross_rdata;
    cross_req = 1'b0;
    waited = 0;
    while (cross_done !== 1'b0 && waited < DONE_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (cross_done !== 1'b0)
      check($sformatf("access to 0x%03h ends", addr), 1'b0, $sformatf("cross_done still high after %0d cycles", waited));
  endtask

  task automatic read_unlock(output logic flag);
    logic [31:0] rdata;
    bit unused;
    access(1'b0, STATUS_ADDR, 32'd0, 1'b0, rdata, unused);
    flag = rdata[UNLOCK];
  endtask

  task automatic pulse_event();
    @(negedge clk_core) status_unlock = 1'b1;
    @(negedge clk_core) status_unlock = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    logic flag;
    bit coincided;

    // Reset the core, then finish the reset handshake with the port side
    $display("registers_core_tb: core reset for 4 cycles");
    repeat (4) @(posedge clk_core);
    @(negedge clk_core) rst_core = 1'b0;
    port_reset_ack = 1'b1;
    wait (core_reset_req === 1'b0);
    @(negedge clk_core) port_reset_ack = 1'b0;
    repeat (4) @(negedge clk_core);
    check("handshake free after reset", dut.hold === 1'b0, $sformatf("hold %b at cycle %0d", dut.hold, cycle));

    // ID and the flag after reset
    access(1'b0, ID_ADDR, 32'd0, 1'b0, rdata, coincided);
    check("ID reads 0x444C_5307", rdata === ID_RELEASE, $sformatf("cross_rdata 0x%08h", rdata));
    read_unlock(flag);
    check("UNLOCK is 0 after reset", flag === 1'b0, $sformatf("STATUS bit 11 reads %b", flag));

    // An event sets the flag
    $display("registers_core_tb: one-cycle UNLOCK event");
    trace = 1'b1;
    pulse_event();
    @(posedge clk_core) #2;
    trace = 1'b0;
    check("event sets UNLOCK", dut.unlock_flag === 1'b1, $sformatf("unlock_flag %b", dut.unlock_flag));
    read_unlock(flag);
    check("STATUS bit 11 reads the set flag", flag === 1'b1, $sformatf("cross_rdata bit 11 %b", flag));

    // A write of the other sticky bits leaves it
    access(1'b1, STATUS_ADDR, 32'h0000_0700, 1'b0, rdata, coincided);
    read_unlock(flag);
    check("write of 1 to bits 8 to 10 leaves UNLOCK set", flag === 1'b1, $sformatf("STATUS bit 11 reads %b", flag));

    // Writing 1 to bit 11 clears it
    $display("registers_core_tb: write 0x800 to STATUS");
    trace = 1'b1;
    access(1'b1, STATUS_ADDR, 32'h0000_0800, 1'b0, rdata, coincided);
    trace = 1'b0;
    check("W1C of bit 11 clears UNLOCK", dut.unlock_flag === 1'b0, $sformatf("unlock_flag %b", dut.unlock_flag));
    read_unlock(flag);
    check("STATUS bit 11 reads the cleared flag", flag === 1'b0, $sformatf("cross_rdata bit 11 %b", flag));

    // An event in the cycle that a clear writes, once with the flag set before and once with it clear
    for (int set_before = 1; set_before >= 0; set_before--) begin
      automatic string start = set_before ? "flag set before" : "flag clear before";
      if (set_before) pulse_event();
      $display("registers_core_tb: write 0x800 to STATUS with an UNLOCK event in its write cycle, %s", start);
      trace = 1'b1;
      access(1'b1, STATUS_ADDR, 32'h0000_0800, 1'b1, rdata, coincided);
      trace = 1'b0;
      check($sformatf("event and clear coincide, %s", start), coincided,
            "status_unlock, write and the clear of bit 11 high at the same edge");
      check($sformatf("event wins over a clear in the same cycle, %s", start), dut.unlock_flag === 1'b1,
            $sformatf("unlock_flag %b after that edge", dut.unlock_flag));
      read_unlock(flag);
      check($sformatf("STATUS bit 11 reads the flag kept by the event, %s", start), flag === 1'b1,
            $sformatf("cross_rdata bit 11 %b", flag));
      access(1'b1, STATUS_ADDR, 32'h0000_0800, 1'b0, rdata, coincided);
    end

    // The same clear alone still works
    read_unlock(flag);
    check("W1C alone clears UNLOCK again", flag === 1'b0, $sformatf("STATUS bit 11 reads %b", flag));

    if (wrong > 0) begin
      $error("registers_core_tb: %0d of %0d checks wrong", wrong, checks);
      $display("registers_core_tb: FAIL, %0d of %0d checks wrong", wrong, checks);
    end else begin
      $display("registers_core_tb: PASS, %0d checks", checks);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 2000);
    $error("registers_core_tb: time-out at cycle %0d", cycle);
    $display("registers_core_tb: FAIL, time-out");
    $finish;
  end

endmodule

// Register block across resets
`timescale 1ps/1ps

module registers_tb;

  localparam real REG_PERIOD = 4000.0;
  localparam real CORE_START = 300.0;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] DELAY_ADDR = 12'h005;
  localparam logic [31:0] ID_RELEASE = 32'h444C_5307;
  localparam logic [31:0] DELAY_MASK = 32'h0000_1FFF;

  // A core reset reaches the port through three clk_core flops (the two stages of the core's reset synchronizer
  // and core_reset_req), which take less than one clk_reg period at either grade, and then through the port's
  // two-stage synchronizer of core_reset_req and the reg_ack flop. An access that completed before the reset
  // took hold can still raise reg_ack up to the third clk_reg edge after rst_core_n falls, and from the fourth
  // edge on reg_ack must be low.
  localparam int CORE_RESET_EDGES = 4;

  // A port reset passes the port's two-stage reset synchronizer, and the reg_ack flop clears at the next edge
  localparam int PORT_RESET_EDGES = 3;

  // Form 2 sweep: the fall of rst_core_n after reg_req rises, at several phases of clk_core against clk_reg.
  // Every fall lies at least 0.25 ns away from a rising clk_reg edge, so that the edge count after it is no race.
  localparam int SWEEP_PHASES = 4;
  localparam int SWEEP_COUNT = 8;
  localparam real SWEEP_START = 7250.0;
  localparam real SWEEP_STEP = 1500.0;
  localparam int SWEEP_CROSSING_MIN = 4;

  real core_period_ns = 0.888889;
  real core_shift = 0.0;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_core;
  logic rst_reg;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int checks = 0;
  int wrong = 0;
  int reg_cycle = 0;

  // Reset synchronizers as the chip connects them
  dlsync_reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  dlsync_reset_sync reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (1'b0),
    .rst       (rst_reg)
  );

  // Register block with idle status and memories. DELAY and ID are plain registers, so no access here reaches
  // a memory handshake.
  dlsync_registers dut (
    .clk_reg        (clk_reg),
    .rst_reg        (rst_reg),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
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
    .status_unlock  (1'b0),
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

  // Clocks, with edge times taken from the start so that rounding to 1 ps never accumulates
  initial begin
    longint edge_count;
    edge_count = 0;
    forever begin
      #(edge_count * REG_PERIOD / 2.0 + REG_PERIOD / 2.0 - $realtime);
      clk_reg = ~clk_reg;
      edge_count++;
    end
  end

  initial begin
    longint edge_count;
    real half;
    edge_count = 0;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("registers_tb: clk_core period %0.6f ns from +period_ns", core_period_ns);
    half = core_period_ns * 500.0;
    forever begin
      #(CORE_START + core_shift + edge_count * half - $realtime);
      clk_core = ~clk_core;
      edge_count++;
    end
  end

  always @(posedge clk_reg) reg_cycle++;

  // Acknowledge edges
  int  ack_rises = 0;
  int  ack_rise_cycle = 0;
  int  ack_fall_cycle = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_cycle = reg_cycle;
  end

  always @(negedge reg_ack) ack_fall_cycle = reg_cycle;

  // Completions in the core
  int done_rises = 0;

  always @(posedge dut.cross_done) done_rises++;

  // Core reset window: reg_ack low from the bound after the fall until the rise, checked at every change
  int  core_fall_cycle = 0;
  bit  core_window = 1'b0;
  int  core_window_high = 0;
  real core_window_first = 0.0;
  int  core_late_rises = 0;
  int  core_last_rise = -1;

  always @(negedge rst_core_n) begin
    core_fall_cycle = reg_cycle;
    repeat (CORE_RESET_EDGES) @(posedge clk_reg);
    #1;
    core_window = ~rst_core_n;
  end

  always @(posedge rst_core_n) core_window = 1'b0;

  always @(reg_ack or core_window) begin
    if (core_window && reg_ack !== 1'b0) begin
      if (core_window_high == 0) core_window_first = $realtime;
      core_window_high++;
    end
  end

  always @(posedge reg_ack) begin
    if (rst_core_n === 1'b0) begin
      core_last_rise = reg_cycle - core_fall_cycle;
      if (core_last_rise >= CORE_RESET_EDGES) core_late_rises++;
    end
  end

  // Port reset window, from the bound after the fall and over the whole low time
  int  port_fall_cycle = 0;
  bit  port_window = 1'b0;
  int  port_window_high = 0;
  int  port_low_high = 0;
  real port_window_first = 0.0;
  int  port_late_rises = 0;
  int  port_last_rise = -1;

  always @(negedge rst_reg_n) begin
    port_fall_cycle = reg_cycle;
    repeat (PORT_RESET_EDGES) @(posedge clk_reg);
    #1;
    port_window = ~rst_reg_n;
  end

  always @(posedge rst_reg_n) port_window = 1'b0;

  always @(reg_ack or port_window or rst_reg_n) begin
    if (port_window && reg_ack !== 1'b0) begin
      if (port_window_high == 0) port_window_first = $realtime;
      port_window_high++;
    end
    if (rst_reg_n === 1'b0 && reg_ack !== 1'b0) port_low_high++;
  end

  always @(posedge reg_ack) begin
    if (rst_reg_n === 1'b0) begin
      port_last_rise = reg_cycle - port_fall_cycle;
      if (port_last_rise >= PORT_RESET_EDGES) port_late_rises++;
    end
  end

  // Drop sweep
  localparam logic [11:0] WINDOW_ADDR = 12'h003;
  localparam logic [11:0] MEM_SEL_ADDR = 12'h010;
  localparam logic [31:0] WINDOW_RESET = 32'h000C_0040;
  localparam logic [31:0] WINDOW_VALUE = 32'h0009_0321;
  localparam logic [31:0] MEM_SEL_MASK = 32'h0000_1FFF;
  localparam logic [31:0] MEM_SEL_RESET = 32'h0000_0000;
  localparam real DROP_RESET_DELAY = 1000.0;
  localparam real DROP_LONG = 120000.0;
  localparam int DROP_TIMEOUT = 80;
  localparam int DROP_MARGIN_BEFORE = 2;
  localparam int DROP_MARGIN_AFTER = 3;
  localparam int DROP_SHORT_FIRST = 0;
  localparam int DROP_SHORT_LAST = 16;
  localparam int DROP_LONG_FIRST = 24;
  localparam int DROP_LONG_LAST = 48;

  // A short port reset of 6 ns holds at least one rising clk_reg edge 1 ns or more inside its ends, wherever it
  // falls, so the port's reset synchronizer takes it even if it samples rst_reg_n at its clock
  localparam real PORT_SHORT = 6000.0;

  // Drop monitor, with edges counted from the write's first acknowledge. Phase 1 is the write held after that
  // acknowledge, 2 reg_req lowered, 3 reg_ack seen low after it, and 4 the next request raised.
  bit  drop_active = 1'b0;
  int  drop_phase = 0;
  int  drop_first = 0;
  int  drop_fall_edge = -1;
  int  drop_repeat_edge = -1;
  int  drop_low_rises = 0;
  int  drop_low_rise_edge = 0;
  int  drop_over_high = 0;
  int  drop_over_high_edge = 0;

  always @(posedge reg_ack) begin
    if (drop_active && reg_req !== 1'b1) begin
      if (drop_low_rises == 0) drop_low_rise_edge = reg_cycle - drop_first;
      drop_low_rises++;
    end
    if (drop_phase == 1 && drop_fall_edge >= 0 && drop_repeat_edge < 0) drop_repeat_edge = reg_cycle - drop_first;
  end

  always @(negedge reg_ack) begin
    if (drop_phase >= 1 && drop_fall_edge < 0) drop_fall_edge = reg_cycle - drop_first;
  end

  always @(reg_ack or reg_req or drop_phase or posedge clk_reg) begin
    if (drop_active && drop_phase == 3 && reg_ack !== 1'b0) begin
      if (drop_over_high == 0) drop_over_high_edge = reg_cycle - drop_first;
      drop_over_high++;
    end
  end

  // Filed cases, with cycles counted from the clk_reg edge after which the write's reg_req rises
  localparam real FILED_CORE_FALL = 4.85;
  localparam real FILED_CORE_LOW = 32500.0;
  localparam int FILED_CORE_DROP = 15;
  localparam real FILED_PORT_FALL = 4.18;
  localparam real FILED_PORT_LOW = 52600.0;
  localparam int FILED_PORT_DROP = 24;

  // Record the acknowledge edges of a filed case, and rises with reg_req low from the host lowering it to its
  // next request
  bit    filed_active = 1'b0;
  bit    filed_window = 1'b0;
  int    filed_start = 0;
  string filed_changes[$];
  int    filed_low_rises = 0;
  int    filed_low_rise_cycle = 0;

  always @(posedge reg_ack) begin
    if (filed_active) filed_changes.push_back($sformatf("rose at %0d", reg_cycle - filed_start));
    if (filed_window && reg_req !== 1'b1) begin
      if (filed_low_rises == 0) filed_low_rise_cycle = reg_cycle - filed_start;
      filed_low_rises++;
    end
  end

  always @(negedge reg_ack) begin
    if (filed_active) filed_changes.push_back($sformatf("fell at %0d", reg_cycle - filed_start));
  end

  always @(posedge reg_req) filed_window = 1'b0;

  function automatic void clear_monitors();
    core_window_high = 0;
    core_late_rises = 0;
    core_last_rise = -1;
    port_window_high = 0;
    port_low_high = 0;
    port_late_rises = 0;
    port_last_rise = -1;
  endfunction

  function automatic void check(string name, bit good, string seen);
    checks++;
    if (good) begin
      $display("registers_tb: %s: ok (%s)", name, seen);
    end else begin
      wrong++;
      $display("registers_tb: %s: WRONG (%s)", name, seen);
    end
  endfunction

  function automatic string ns(real ps);
    return $sformatf("%0.3f ns", ps / 1000.0);
  endfunction

  // Wait at falling clk_reg edges for reg_ack to reach a level
  task automatic wait_ack(input logic level, output int cycles);
    cycles = 0;
    while (reg_ack !== level && cycles < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  // Run one whole handshake with no reset
  task automatic access(input string name, input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles;

    @(negedge clk_reg);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, cycles);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      check($sformatf("%s: acknowledged", name), 1'b0, $sformatf("no reg_ack in %0d clk_reg cycles", cycles));

    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack(1'b0, cycles);
    if (reg_ack !== 1'b0)
      check($sformatf("%s: reg_ack falls", name), 1'b0, $sformatf("reg_ack still high after %0d cycles", cycles));
    repeat (2) @(negedge clk_reg);
  endtask

  task automatic read_delay(input string name, input string after, input logic [31:0] value);
    logic [31:0] rdata;
    access($sformatf("%s: DELAY read", name), 1'b0, DELAY_ADDR, 32'd0, rdata);
    check($sformatf("%s: DELAY read back after the %s", name, after), rdata === (value & DELAY_MASK),
          $sformatf("reg_rdata 0x%08h, wrote 0x%08h", rdata, value));
  endtask

  // A write with reg_req held across a reset of the core or of the port. With from_ack set the reset falls
  // 1 ns after the second clk_reg edge that follows the acknowledge and reg_req is held for hold_cycles after
  // the acknowledge, otherwise it falls offset after reg_req rises and reg_req is held for hold_cycles after
  // the fall.
  task automatic held_write(input string name, input bit port, input bit from_ack, input real offset,
                            input real low_time, input int hold_cycles, input logic [31:0] value,
                            output bit crossing, output bit late_done, output bit ack_in_reset);
    string reset_name = port ? "port reset" : "core reset";
    int cycles;
    int rises_at_fall;
    int rises_at_release;
    int rises_at_end;
    int release_cycle;
    int done_at_fall_count;
    int done_at_release;
    logic done_at_fall;
    logic ack_at_fall;
    bit first_ack;

    clear_monitors();
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = DELAY_ADDR;
    reg_wdata = value;
    reg_req = 1'b1;

    // Lead-in to the fall
    if (from_ack) begin
      wait_ack(1'b1, cycles);
      first_ack = reg_ack === 1'b1;
      check($sformatf("%s: write acknowledged before the reset", name), first_ack,
            first_ack ? $sformatf("reg_ack rose %0d clk_reg cycles after reg_req", cycles)
                      : $sformatf("no reg_ack in %0d cycles", cycles));
    end

    // Reset, with reg_req held
    fork
      begin
        if (from_ack) begin
          repeat (2) @(posedge clk_reg);
          #1000;
        end else begin
          #(offset);
        end
        done_at_fall = dut.cross_done;
        ack_at_fall = reg_ack;
        rises_at_fall = ack_rises;
        done_at_fall_count = done_rises;
        if (port) rst_reg_n = 1'b0;
        else rst_core_n = 1'b0;
        #(low_time);
        rises_at_release = ack_rises;
        done_at_release = done_rises;
        release_cycle = reg_cycle;
        if (port) rst_reg_n = 1'b1;
        else rst_core_n = 1'b1;
      end
      begin
        if (!from_ack) #(offset);
        repeat (hold_cycles) @(posedge clk_reg);
      end
    join
    rises_at_end = ack_rises;
    crossing = done_at_fall === 1'b1 && ack_at_fall === 1'b0;
    late_done = done_at_release > done_at_fall_count;
    ack_in_reset = rises_at_release > rises_at_fall;
    $display("registers_tb: %s: at the fall cross_done %b reg_ack %b, then %0d cross_done and %0d reg_ack rise(s) before the release",
             name, done_at_fall, ack_at_fall, done_at_release - done_at_fall_count, rises_at_release - rises_at_fall);

    // Acknowledges within the bound only, then low until the release
    if (port) begin
      check($sformatf("%s: reg_ack rises only within %0d clk_reg edges of the rst_reg_n fall", name,
                      PORT_RESET_EDGES - 1),
            port_late_rises == 0,
            port_last_rise < 0 ? "no rise while rst_reg_n low"
                               : $sformatf("last rise at edge %0d after the fall", port_last_rise));
      if (from_ack) begin
        check($sformatf("%s: reg_ack low during the port reset from edge %0d", name, PORT_RESET_EDGES),
              port_window_high == 0,
              port_window_high == 0 ? $sformatf("reg_ack fell at edge %0d after the fall", ack_fall_cycle - port_fall_cycle)
                                    : $sformatf("reg_ack high at %s", ns(port_window_first)));
      end else begin
        check($sformatf("%s: reg_ack never high while rst_reg_n is low", name), port_low_high == 0,
              port_low_high == 0 ? "reg_ack low throughout" : $sformatf("%0d changes with reg_ack high", port_low_high));
      end
    end else begin
      check($sformatf("%s: reg_ack rises only within %0d clk_reg edges of the rst_core_n fall", name,
                      CORE_RESET_EDGES - 1),
            core_late_rises == 0,
            core_last_rise < 0 ? "no rise while rst_core_n low"
                               : $sformatf("last rise at edge %0d after the fall", core_last_rise));
      check($sformatf("%s: reg_ack low during the core reset from edge %0d", name, CORE_RESET_EDGES),
            core_window_high == 0,
            core_window_high == 0 ? (ack_fall_cycle > core_fall_cycle
                                       ? $sformatf("reg_ack fell at edge %0d after the fall", ack_fall_cycle - core_fall_cycle)
                                       : "reg_ack low throughout")
                                  : $sformatf("reg_ack high at %s", ns(core_window_first)));
    end

    // Held request acknowledged again
    check($sformatf("%s: held write carried out after the %s", name, reset_name),
          rises_at_end > rises_at_release && reg_ack === 1'b1,
          rises_at_end > rises_at_release
            ? $sformatf("reg_ack rose %0d clk_reg cycles after the release", ack_rise_cycle - release_cycle)
            : $sformatf("no reg_ack rise after the release, reg_ack %b", reg_ack));

    // Close the handshake
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack(1'b0, cycles);
    check($sformatf("%s: reg_ack falls after reg_req falls", name), reg_ack === 1'b0,
          $sformatf("reg_ack %b %0d clk_reg cycles later", reg_ack, cycles));
    repeat (2) @(negedge clk_reg);

    read_delay(name, reset_name, value);
  endtask

  // Read at the next falling clk_reg edge and close the handshake, giving the rising clk_reg edges from the
  // request to the acknowledge (-1 for none)
  task automatic drop_read(input string name, input logic [11:0] addr, output logic [31:0] rdata, output int edges);
    int start;
    int cycles;

    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_wdata = '0;
    reg_req = 1'b1;
    if (drop_phase == 3) drop_phase = 4;
    start = reg_cycle;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < DROP_TIMEOUT) begin
      @(negedge clk_reg);
      cycles++;
    end
    edges = reg_ack === 1'b1 ? ack_rise_cycle - start : -1;
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      check($sformatf("%s: acknowledged", name), 1'b0, $sformatf("no reg_ack in %0d clk_reg cycles", cycles));

    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack(1'b0, cycles);
    if (reg_ack !== 1'b0)
      check($sformatf("%s: reg_ack falls", name), 1'b0, $sformatf("reg_ack still high after %0d cycles", cycles));
  endtask

  // A write of MEM_SEL whose reg_req falls hold cycles after the host sees its first acknowledge, whatever
  // reg_ack does meanwhile, with a reset of the core or of the port from 1 ns after that acknowledge. Once the
  // host sees reg_ack low it reads WINDOW in the next cycle, then MEM_SEL.
  task automatic drop_case(input string form, input bit port, input real low_time, input int hold,
                           input logic [31:0] value, input logic [31:0] window, output int repeat_edge,
                           output int latency);
    string name = $sformatf("drop sweep, %s, N=%0d", form, hold);
    string reset_name = port ? "rst_reg_n" : "rst_core_n";
    logic [31:0] rdata;
    logic [31:0] window_rdata;
    int cycles;
    real first_time;
    real release_time;
    int drop_edge;
    int low_edge;
    int read_edges;
    int read_edge;
    bit first_ack;
    bit saw_low;

    drop_active = 1'b1;
    drop_phase = 0;
    drop_first = reg_cycle;
    drop_fall_edge = -1;
    drop_repeat_edge = -1;
    drop_low_rises = 0;
    drop_over_high = 0;
    repeat_edge = -1;

    // ID ahead, so that reg_rdata holds neither WINDOW's value nor the write's
    drop_read($sformatf("%s: ID read", name), ID_ADDR, rdata, latency);
    @(negedge clk_reg);

    // Write, and its first acknowledge seen 1 ps after the clk_reg edge that raises it
    reg_we = 1'b1;
    reg_addr = MEM_SEL_ADDR;
    reg_wdata = value;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    first_ack = reg_ack === 1'b1;
    if (!first_ack) begin
      check($sformatf("%s: write acknowledged", name), 1'b0, $sformatf("no reg_ack in %0d clk_reg cycles", cycles));
      @(negedge clk_reg);
      reg_req = 1'b0;
      repeat (2) @(negedge clk_reg);
      drop_active = 1'b0;
      return;
    end
    drop_first = reg_cycle;
    drop_phase = 1;
    first_time = $realtime - 1.0;

    fork
      // Reset from 1 ns after the acknowledging edge
      begin
        #(DROP_RESET_DELAY - 1.0);
        if (port) rst_reg_n = 1'b0;
        else rst_core_n = 1'b0;
        #(low_time);
        release_time = $realtime - first_time;
        if (port) rst_reg_n = 1'b1;
        else rst_core_n = 1'b1;
      end

      // Host: reg_req low after hold cycles, then the WINDOW read once reg_ack is seen low
      begin
        @(negedge clk_reg);
        repeat (hold) @(negedge clk_reg);
        reg_req = 1'b0;
        drop_phase = 2;
        drop_edge = reg_cycle - drop_first;

        // Wait for reg_ack low, then read in the next cycle
        cycles = 0;
        do begin
          @(negedge clk_reg);
          cycles++;
        end while (reg_ack !== 1'b0 && cycles < DROP_TIMEOUT);
        saw_low = reg_ack === 1'b0;
        low_edge = reg_cycle - drop_first;
        if (saw_low) drop_phase = 3;
        else check($sformatf("%s: reg_ack falls after reg_req falls", name), 1'b0,
                   $sformatf("reg_ack %b %0d clk_reg cycles later", reg_ack, cycles));
        read_edge = reg_cycle - drop_first;
        drop_read($sformatf("%s: WINDOW read", name), WINDOW_ADDR, window_rdata, read_edges);
      end
    join
    repeat_edge = drop_repeat_edge;

    $display("registers_tb: %s: %s low from 1 ns to %s after edge 0, reg_ack low from edge %0d, reg_req low from edge %0d, %s, reg_ack seen low at edge %0d, WINDOW read raised after edge %0d and acknowledged %0d edges later",
             name, reset_name, ns(release_time), drop_fall_edge, drop_edge + 1,
             drop_repeat_edge >= 0 ? $sformatf("repeated reg_ack at edge %0d before it", drop_repeat_edge)
                                   : "no repeated reg_ack before it",
             low_edge, read_edge, read_edges);

    // Nothing acknowledged for the dropped request
    check($sformatf("%s: reg_ack never rises while reg_req is low", name),
          drop_low_rises == 0 && drop_over_high == 0,
          drop_low_rises > 0 ? $sformatf("reg_ack rose with reg_req low at edge %0d", drop_low_rise_edge)
          : drop_over_high > 0 ? $sformatf("reg_ack high at edge %0d after it was seen low", drop_over_high_edge)
          : "no rise with reg_req low");

    // The read returns its own register
    check($sformatf("%s: WINDOW reads 0x%08h", name, window), window_rdata === window,
          $sformatf("reg_rdata 0x%08h", window_rdata));

    // The written register after a repeated write that may have been dropped
    repeat (2) @(negedge clk_reg);
    drop_read($sformatf("%s: MEM_SEL read", name), MEM_SEL_ADDR, rdata, read_edges);
    if (port)
      check($sformatf("%s: MEM_SEL holds the written 0x%04h", name, value), rdata === (value & MEM_SEL_MASK),
            $sformatf("reg_rdata 0x%08h", rdata));
    else
      check($sformatf("%s: MEM_SEL holds the written 0x%04h or its reset value", name, value),
            rdata === (value & MEM_SEL_MASK) || rdata === MEM_SEL_RESET, $sformatf("reg_rdata 0x%08h", rdata));
    repeat (2) @(negedge clk_reg);
    drop_active = 1'b0;
    drop_phase = 0;
  endtask

  // One reset form of the drop sweep, with reg_req lowered after first to last cycles
  task automatic drop_sweep(input int form_index, input string form, input bit port, input real low_time,
                            input int first, input int last, input logic [31:0] window);
    int repeat_edge;
    int latency;
    int repeat_min = -1;
    int repeat_max = -1;
    int latency_min = -1;
    int hold_end;

    $display("registers_tb: drop sweep, %s: %s low for %s from 1 ns after the first reg_ack, reg_req lowered %0d to %0d cycles after it",
             form, port ? "rst_reg_n" : "rst_core_n", ns(low_time), first, last);
    for (int hold = first; hold <= last; hold++) begin
      drop_case(form, port, low_time, hold, 32'h1000 + 32'h100 * form_index + hold, window, repeat_edge, latency);
      if (repeat_edge >= 0) begin
        if (repeat_min < 0 || repeat_edge < repeat_min) repeat_min = repeat_edge;
        if (repeat_edge > repeat_max) repeat_max = repeat_edge;
      end
      if (latency > 0 && (latency_min < 0 || latency < latency_min)) latency_min = latency;
    end

    // Check that the falls reach from before the hold ends to after the repeated acknowledge. A plain read raised
    // between edges is acknowledged at its latency-th edge, so the repeated access, which starts at an edge, began
    // about latency - 1 edges ahead of its acknowledge.
    hold_end = repeat_min - latency_min + 1;
    check($sformatf("drop sweep, %s: falls from %0d edges before the hold ends to %0d after the repeated reg_ack",
                    form, DROP_MARGIN_BEFORE, DROP_MARGIN_AFTER),
          repeat_min >= 0 && latency_min > 0 && first + 1 <= hold_end - DROP_MARGIN_BEFORE
            && last + 1 >= repeat_max + DROP_MARGIN_AFTER,
          repeat_min < 0 ? "no repeated reg_ack with reg_req held"
                         : $sformatf("hold ended about edge %0d, repeated reg_ack at edge %0d to %0d with reg_req held, so N=%0d to %0d put the fall between them; reg_req low from edge %0d to %0d",
                                     hold_end, repeat_min, repeat_max, hold_end, repeat_max - 1, first + 1, last + 1));
  endtask

  // A filed case: ID read, then a write of MEM_SEL raised after edge 0 with a reset of the core or of the port
  // from cycle fall for low_time. The host lowers reg_req after edge drop whatever reg_ack does, and once it
  // sees reg_ack low it reads WINDOW in the next cycle, then MEM_SEL.
  task automatic filed_case(input string name, input bit port, input real fall, input real low_time, input int drop,
                            input logic [31:0] value, input logic [31:0] window);
    string reset_name = port ? "rst_reg_n" : "rst_core_n";
    string changes;
    logic [31:0] id_rdata;
    logic [31:0] window_rdata;
    logic [31:0] rdata;
    real edge_time;
    real fall_time;
    real release_time;
    real core_phase;
    int latency;
    int cycles;
    int seen_cycle;
    int read_cycle;
    int read_edges;
    bit saw_low;

    // Read ID first, so that reg_rdata holds the ID value
    drop_read($sformatf("%s: ID read", name), ID_ADDR, id_rdata, latency);
    repeat (2) @(negedge clk_reg);

    // Raise the write after edge 0
    filed_start = reg_cycle;
    edge_time = $realtime - REG_PERIOD / 2.0;
    filed_changes.delete();
    filed_low_rises = 0;
    filed_active = 1'b1;
    reg_we = 1'b1;
    reg_addr = MEM_SEL_ADDR;
    reg_wdata = value;
    reg_req = 1'b1;

    fork
      // Apply the reset at its filed times
      begin
        #(edge_time + fall * REG_PERIOD - $realtime);
        fall_time = $realtime;
        if (port) rst_reg_n = 1'b0;
        else rst_core_n = 1'b0;
        #(low_time);
        release_time = $realtime;
        if (port) rst_reg_n = 1'b1;
        else rst_core_n = 1'b1;
      end

      // Measure the first rising clk_core edge after edge 0
      begin
        @(posedge clk_core);
        core_phase = $realtime - edge_time;
        while (core_phase >= core_period_ns * 1000.0) core_phase -= core_period_ns * 1000.0;
      end

      // Lower reg_req after edge drop, then read WINDOW in the cycle after reg_ack is seen low
      begin
        while (reg_cycle - filed_start < drop) @(negedge clk_reg);
        reg_req = 1'b0;
        filed_window = 1'b1;
        cycles = 0;
        do begin
          @(negedge clk_reg);
          cycles++;
        end while (reg_ack !== 1'b0 && cycles < DROP_TIMEOUT);
        saw_low = reg_ack === 1'b0;
        seen_cycle = reg_cycle - filed_start;
        if (!saw_low)
          check($sformatf("%s: reg_ack falls after reg_req falls", name), 1'b0,
                $sformatf("reg_ack %b %0d clk_reg cycles later", reg_ack, cycles));
        read_cycle = seen_cycle + 1;
        drop_read($sformatf("%s: WINDOW read", name), WINDOW_ADDR, window_rdata, read_edges);
      end
    join
    filed_window = 1'b0;
    filed_active = 1'b0;

    foreach (filed_changes[index])
      changes = index == 0 ? filed_changes[index]
              : {changes, index == filed_changes.size() - 1 ? " and " : ", ", filed_changes[index]};
    $display("registers_tb: %s: reg_rdata 0x%08h after the ID read, MEM_SEL write of 0x%04h raised at cycle 0 with clk_core rising %s after edge 0, %s low from cycle %0.2f to %0.2f, reg_ack %s, reg_req low from cycle %0d, reg_ack seen low at cycle %0d, WINDOW read raised at cycle %0d %s",
             name, id_rdata, value, ns(core_phase), reset_name, (fall_time - edge_time) / REG_PERIOD,
             (release_time - edge_time) / REG_PERIOD, changes.len() > 0 ? changes : "never changed", drop,
             seen_cycle, read_cycle,
             read_edges >= 0 ? $sformatf("and acknowledged at cycle %0d", read_cycle + read_edges) : "and not acknowledged");

    // Nothing acknowledged for the dropped request
    check($sformatf("%s: reg_ack never rises while reg_req is low", name), filed_low_rises == 0,
          filed_low_rises > 0 ? $sformatf("reg_ack rose with reg_req low at cycle %0d", filed_low_rise_cycle)
                              : $sformatf("no rise with reg_req low from cycle %0d to the WINDOW read", drop));

    // The read returns its own register
    check($sformatf("%s: WINDOW read acknowledged with 0x%08h", name, window), read_edges >= 0 && window_rdata === window,
          read_edges >= 0 ? $sformatf("reg_ack at cycle %0d, reg_rdata 0x%08h", read_cycle + read_edges, window_rdata)
                          : $sformatf("no reg_ack in %0d clk_reg cycles", DROP_TIMEOUT));

    // Read back the written register, which a core reset may have returned to 0
    repeat (2) @(negedge clk_reg);
    drop_read($sformatf("%s: MEM_SEL read", name), MEM_SEL_ADDR, rdata, read_edges);
    if (port)
      check($sformatf("%s: MEM_SEL reads the written 0x%04h", name, value), rdata === (value & MEM_SEL_MASK),
            $sformatf("reg_rdata 0x%08h", rdata));
    else
      check($sformatf("%s: MEM_SEL reads the written 0x%04h or 0", name, value),
            rdata === (value & MEM_SEL_MASK) || rdata === MEM_SEL_RESET, $sformatf("reg_rdata 0x%08h", rdata));
    repeat (2) @(negedge clk_reg);
  endtask

  initial begin
    logic [31:0] rdata;
    bit crossing;
    bit late_done;
    bit ack_in_reset;
    int crossing_count;
    int crossing_acked;
    int late_done_count;
    int late_done_acked;

    // Both resets from the start, then the handshake settles
    #1;
    $display("registers_tb: clk_reg 4 ns, clk_core %0.6f ns, rst_core_n and rst_reg_n low for 10 clk_reg cycles",
             core_period_ns);
    repeat (10) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    repeat (30) @(negedge clk_reg);

    crossing_count = 0;
    crossing_acked = 0;
    late_done_count = 0;
    late_done_acked = 0;

    // Plain accesses
    $display("registers_tb: plain accesses");
    access("plain", 1'b0, ID_ADDR, 32'd0, rdata);
    check("plain: ID reads 0x444C_5307", rdata === ID_RELEASE, $sformatf("reg_rdata 0x%08h", rdata));
    access("plain", 1'b1, DELAY_ADDR, 32'h0000_1ABC, rdata);
    access("plain", 1'b0, DELAY_ADDR, 32'd0, rdata);
    check("plain: DELAY reads the written 0x1ABC", rdata === 32'h0000_1ABC, $sformatf("reg_rdata 0x%08h", rdata));

    // Form 1: core reset after the acknowledge
    $display("registers_tb: form 1: write 0x123 to DELAY, reg_req held 60 clk_reg cycles past reg_ack, rst_core_n low for 120 ns");
    held_write("form 1", 1'b0, 1'b1, 0.0, 120000.0, 60, 32'h0000_0123, crossing, late_done, ack_in_reset);

    // Form 2: core reset while the completion crosses to clk_reg, at several phases of clk_core
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      if (phase > 0) begin
        @(negedge clk_reg);
        core_shift += core_period_ns * 1000.0 / SWEEP_PHASES;
      end
      for (int step = 0; step < SWEEP_COUNT; step++) begin
        automatic real offset = SWEEP_START + step * SWEEP_STEP;
        automatic logic [31:0] value = 32'h200 + 16 * phase + step;
        automatic string name = $sformatf("form 2, phase %0d, fall %0.2f ns after reg_req", phase, offset / 1000.0);
        $display("registers_tb: %s: write 0x%03h to DELAY, rst_core_n low for 25 ns", name, value);
        held_write(name, 1'b0, 1'b0, offset, 25000.0, 40, value, crossing, late_done, ack_in_reset);
        if (crossing) crossing_count++;
        if (crossing && ack_in_reset) crossing_acked++;
        if (late_done) late_done_count++;
        if (late_done && ack_in_reset) late_done_acked++;
      end
    end
    check("form 2: sweep falls with cross_done high and reg_ack not yet risen", crossing_count >= SWEEP_CROSSING_MIN,
          {$sformatf("%0d of %0d falls, %0d of them acknowledged after the fall; ", crossing_count,
                     SWEEP_PHASES * SWEEP_COUNT, crossing_acked),
           $sformatf("in %0d more cross_done rose only after the fall, %0d of them acknowledged", late_done_count,
                     late_done_acked)});

    // Port resets with the request held
    $display("registers_tb: port reset 1: write 0x777 to DELAY, rst_reg_n low for 25 ns one clk_reg cycle after reg_req");
    held_write("port reset 1", 1'b1, 1'b0, REG_PERIOD + 250.0, 25000.0, 40, 32'h0000_0777, crossing, late_done, ack_in_reset);
    $display("registers_tb: port reset 2: write 0x0A5 to DELAY, rst_reg_n low for 120 ns after reg_ack");
    held_write("port reset 2", 1'b1, 1'b1, 0.0, 120000.0, 60, 32'h0000_00A5, crossing, late_done, ack_in_reset);

    // ID after every reset
    access("plain again", 1'b0, ID_ADDR, 32'd0, rdata);
    check("plain again: ID reads 0x444C_5307", rdata === ID_RELEASE, $sformatf("reg_rdata 0x%08h", rdata));

    // Drop sweep, with clk_core shifted by the last quarter period back to the phase of the plain accesses
    @(negedge clk_reg);
    core_shift += core_period_ns * 1000.0 / SWEEP_PHASES;
    drop_sweep(0, "core reset short", 1'b0, 3.0 * core_period_ns * 1000.0, DROP_SHORT_FIRST, DROP_SHORT_LAST, WINDOW_RESET);
    drop_sweep(1, "core reset long", 1'b0, DROP_LONG, DROP_LONG_FIRST, DROP_LONG_LAST, WINDOW_RESET);
    access("drop sweep, WINDOW write", 1'b1, WINDOW_ADDR, WINDOW_VALUE, rdata);
    drop_sweep(2, "port reset short", 1'b1, PORT_SHORT, DROP_SHORT_FIRST, DROP_SHORT_LAST, WINDOW_VALUE);
    drop_sweep(3, "port reset long", 1'b1, DROP_LONG, DROP_LONG_FIRST, DROP_LONG_LAST, WINDOW_VALUE);

    // Run the filed cases, the port's first while WINDOW still holds the drop sweep's value
    $display("registers_tb: filed port case: rst_reg_n low from cycle %0.2f for %s, reg_req lowered at cycle %0d",
             FILED_PORT_FALL, ns(FILED_PORT_LOW), FILED_PORT_DROP);
    filed_case("filed port case", 1'b1, FILED_PORT_FALL, FILED_PORT_LOW, FILED_PORT_DROP, 32'h0000_0A5C, WINDOW_VALUE);
    $display("registers_tb: filed core case: rst_core_n low from cycle %0.2f for %s, reg_req lowered at cycle %0d",
             FILED_CORE_FALL, ns(FILED_CORE_LOW), FILED_CORE_DROP);
    filed_case("filed core case", 1'b0, FILED_CORE_FALL, FILED_CORE_LOW, FILED_CORE_DROP, 32'h0000_0C5A, WINDOW_RESET);

    if (wrong > 0) begin
      $error("registers_tb: %0d of %0d checks wrong", wrong, checks);
      $display("registers_tb: FAIL, %0d of %0d checks wrong", wrong, checks);
    end else begin
      $display("registers_tb: PASS, %0d checks", checks);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $error("registers_tb: time-out at clk_reg cycle %0d", reg_cycle);
    $display("registers_tb: FAIL, time-out");
    $finish;
  end

endmodule

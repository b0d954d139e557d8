// Dolina-DLSYNC top-level testbench
module dlsync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_HOST = 8192;
  localparam int MAX_RESETS = 256;
  localparam int MAX_STROBES = 1024;
  localparam int MAX_TRANSFERS = 2 * MAX_SAMPLES;

  localparam real DFE_PERIOD = 4.069010;
  localparam real REG_PERIOD = 4.0;
  localparam real DFE_DRIVE_DELAY = 0.2;
  localparam real REG_SAMPLE_LEAD = 0.4;
  localparam int INITIAL_RESET_CYCLES = 24;
  localparam int ACK_TIMEOUT_CYCLES = 4000;
  localparam int POLL_LIMIT = 1000;
  localparam int DRAIN_CYCLES = 200;
  localparam int LENIENT_CYCLES = 16;
  localparam int STROBE_LATENCY_LIMIT = 30;

  // Ports
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [127:0] dfe_data = '0;
  logic dfe_valid = 1'b0;
  logic dfe_slot = 1'b0;
  logic [63:0] fft_data;
  logic fft_ant;
  logic fft_valid;
  logic fft_sym;
  logic [23:0] tim_timing;
  logic tim_strobe;
  logic tim_lock;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dlsync dut (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .clk_dfe    (clk_dfe),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_half_n (rst_half_n),
    .rst_dfe_n  (rst_dfe_n),
    .rst_reg_n  (rst_reg_n),
    .dfe_data   (dfe_data),
    .dfe_valid  (dfe_valid),
    .dfe_slot   (dfe_slot),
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
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  logic [31:0] meta_mem [0:7];
  logic [131:0] sample_mem [0:MAX_SAMPLES-1];
  logic [159:0] host_mem [0:MAX_HOST-1];
  logic [95:0] reset_mem [0:MAX_RESETS-1];
  logic [95:0] strobe_mem [0:MAX_STROBES-1];
  logic [79:0] out_mem [0:MAX_TRANSFERS-1];

  string test_name = "";
  string case_root = "tests/cases";
  string case_dir = "";
  real core_period = 0.941177;
  int n_samples = 0;
  int n_host = 0;
  int n_resets = 0;
  int n_strobes = 0;
  int n_transfers = 0;
  logic [31:0] case_flags = '0;
  int scan_at = 0;
  bit loaded = 1'b0;
  longint watchdog_cycle = 0;

  // Clock and cycle bookkeeping
  event core_sample;
  event half_sample;
  event reg_sample;
  longint core_rises = 0;
  longint dfe_rises = 0;
  longint cycle0_rise = 0;
  longint next_core_rise_ps = 0;
  longint release_core_rise = 0;
  bit released = 1'b0;
  longint present_core [0:MAX_SAMPLES-1];

  // Run state
  bit west_done = 1'b0;
  bit host_done = 1'b0;
  bit resets_done = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;
  string first_error = "";
  int host_ops_done = 0;
  real longest_access = 0.0;
  int strobes_seen = 0;
  int transfers_seen = 0;
  int max_latency = -1;
  bit enable_low = 1'b1;
  bit resync_pending = 1'b0;
  int resync_skipped = 0;
  bit lenient_open = 1'b0;
  longint lenient_until = 0;
  int lenient_transfers = 0;
  int reset_count [0:3];
  bit reset_active [0:3];

  // Throughput bookkeeping
  int steady_ant0 = 0;
  int steady_transfers = 0;
  real first_ant0_time = -1.0;
  real last_ant0_time = -1.0;
  longint last_period = 0;
  int east_gaps = 0;
  real east_spread = 0.0;

  // Index of the last clk_dfe rising edge. Cycle c runs from edge c - 1 up to edge c, which captures line c.
  function automatic longint dfe_cycle_now();
    return dfe_rises - cycle0_rise;
  endfunction

  // Open a window in which the specification leaves it open whether a transfer appears
  task automatic open_lenient_window();
    lenient_open = 1'b1;
    lenient_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic close_lenient_window();
    lenient_until = dfe_cycle_now() + longint'(LENIENT_CYCLES);
  endtask

  function automatic bit lenient_window();
    return lenient_open && dfe_cycle_now() <= lenient_until;
  endfunction

  task automatic wait_for_cycle(input longint cycle);
    while (dfe_cycle_now() < cycle - 1)
      @(posedge clk_dfe);
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "rst_core_n";
      1: return "rst_half_n";
      2: return "rst_dfe_n";
      3: return "rst_reg_n";
      default: return "unknown reset";
    endcase
  endfunction

  // Print the first ten errors, and every verdict taken at the end of the run
  task automatic report_error(input string reason, input bit verdict = 1'b0);
    if (finished)
      return;
    error_count++;
    if (error_count <= 10 || verdict)
      $display("ERROR [%s] %0.3f ns (clk_dfe cycle %0d): %s", test_name, $realtime, dfe_cycle_now(), reason);
    if (first_error == "")
      first_error = reason;
  endtask

  task automatic finish_run();
    real throughput;
    longint periods;
    if (finished)
      return;
    $display("[%s] end: host ops %0d/%0d, strobes %0d/%0d, transfers %0d/%0d, resync skips %0d, unjudged %0d, errors %0d",
             test_name, host_ops_done, n_host, strobes_seen, n_strobes, transfers_seen, n_transfers,
             resync_skipped, lenient_transfers, error_count);
    $display("[%s] longest register access %0.1f ns", test_name, longest_access);
    $display("FIGURE cycles %0d", core_rises - release_core_rise);
    if (max_latency >= 0)
      $display("FIGURE strobe_latency_cycles %0d", max_latency);

    // Judge the sustained rate of the workload run
    if (test_name == "workload" && steady_ant0 < 2) begin
      report_error($sformatf("throughput not measured: %0d complete time samples checked on the east port",
                             steady_ant0), 1'b1);
    end else if (test_name == "workload") begin
      periods = last_period + 1;
      throughput = 2.0 * steady_transfers / (real'(periods) * DFE_PERIOD) * 1000.0;
      $display("[%s] steady interval %0.3f to %0.3f ns: %0d transfers, %0d time samples over %0d input periods, %0d gaps, spread %0.3f ns",
               test_name, first_ant0_time, last_ant0_time, steady_transfers, steady_ant0, periods, east_gaps,
               east_spread);
      $display("FIGURE steady_start_ns %0.3f", first_ant0_time);
      $display("FIGURE steady_end_ns %0.3f", last_ant0_time);
      $display("FIGURE throughput_msps %0.2f", throughput);
      if (longint'(steady_ant0) < periods)
        report_error($sformatf("sustained rate %0.2f Msample/s below 983.04: %0d time samples over %0d input periods",
                               throughput, steady_ant0, periods), 1'b1);

      // Rounding to input periods holds only while no time sample strays by half a period
      if (east_spread >= 2.0 * core_period)
        report_error($sformatf("throughput not measured: an east time sample strays %0.3f ns from its input period, limit two clk_core periods",
                               east_spread), 1'b1);
    end

    finished = 1'b1;
    if (first_error == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %s", test_name, first_error);
    $finish;
  endtask

  // Run setup
  task automatic load_case(output string problem);
    problem = "";
    for (int i = 0; i < 4; i++) begin
      reset_count[i] = 0;
      reset_active[i] = 1'b0;
    end
    for (int i = 0; i < MAX_SAMPLES; i++)
      present_core[i] = -1;
    for (int i = 0; i < 8; i++)
      meta_mem[i] = '1;

    // Fill with values that no case file holds, so that a short file is seen
    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_mem[i] = '1;
    for (int i = 0; i < MAX_HOST; i++)
      host_mem[i] = '1;
    for (int i = 0; i < MAX_RESETS; i++)
      reset_mem[i] = '1;
    for (int i = 0; i < MAX_STROBES; i++)
      strobe_mem[i] = '1;
    for (int i = 0; i < MAX_TRANSFERS; i++)
      out_mem[i] = '1;

    if (!$value$plusargs("test=%s", test_name)) begin
      problem = "no +test=NAME given";
      return;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941177;
    void'($value$plusargs("cases=%s", case_root));
    while (case_root.len() > 1 && case_root[case_root.len() - 1] == "/")
      case_root = case_root.substr(0, case_root.len() - 2);
    case_dir = {case_root, "/", test_name, "/"};

    // Read the case files
    $readmemh({case_dir, "meta.hex"}, meta_mem);
    n_samples = meta_mem[0];
    n_host = meta_mem[1];
    n_resets = meta_mem[2];
    n_strobes = meta_mem[3];
    n_transfers = meta_mem[4];
    case_flags = meta_mem[5];
    scan_at = meta_mem[6];
    if (n_samples <= 0 || n_samples > MAX_SAMPLES || n_host < 0 || n_host > MAX_HOST || n_resets < 0 ||
        n_resets > MAX_RESETS || n_strobes < 0 || n_strobes > MAX_STROBES || n_transfers < 0 ||
        n_transfers > MAX_TRANSFERS) begin
      problem = $sformatf("%smeta.hex missing or its counts out of range: %0d samples, %0d host ops, %0d resets, %0d strobes, %0d transfers",
                          case_dir, n_samples, n_host, n_resets, n_strobes, n_transfers);
      return;
    end
    $readmemh({case_dir, "samples.hex"}, sample_mem, 0, n_samples - 1);
    if (n_host > 0)
      $readmemh({case_dir, "host.hex"}, host_mem, 0, n_host - 1);
    if (n_resets > 0)
      $readmemh({case_dir, "resets.hex"}, reset_mem, 0, n_resets - 1);
    if (n_strobes > 0)
      $readmemh({case_dir, "strobes.hex"}, strobe_mem, 0, n_strobes - 1);
    if (n_transfers > 0)
      $readmemh({case_dir, "out.hex"}, out_mem, 0, n_transfers - 1);

    // Check that every file held the lines that meta.hex counts
    if (meta_mem[6] == '1 || sample_mem[n_samples - 1][131:130] != 2'b00 ||
        (n_host > 0 && host_mem[n_host - 1][127:96] == '1) ||
        (n_resets > 0 && reset_mem[n_resets - 1][63:32] == '1) ||
        (n_strobes > 0 && strobe_mem[n_strobes - 1][63:56] != '0) ||
        (n_transfers > 0 && out_mem[n_transfers - 1][79:66] != '0)) begin
      problem = {"a case file in ", case_dir, " is missing or shorter than meta.hex says"};
      return;
    end

    // Size the watchdog from the last scheduled event
    watchdog_cycle = longint'(n_samples);
    for (int i = 0; i < n_host; i++) begin
      if (longint'(host_mem[i][159:128]) > watchdog_cycle)
        watchdog_cycle = longint'(host_mem[i][159:128]);
      watchdog_cycle += (host_mem[i][127:96] == 3) ? 12000 : 40;
    end
    for (int i = 0; i < n_resets; i++) begin
      if (longint'(reset_mem[i][95:64]) + longint'(reset_mem[i][31:0]) > watchdog_cycle)
        watchdog_cycle = longint'(reset_mem[i][95:64]) + longint'(reset_mem[i][31:0]);
    end
    watchdog_cycle += 4000;

    $display("[%s] cases from %s", test_name, case_dir);
    $display("[%s] clk_core %0.6f ns: %0d samples, %0d host ops, %0d resets, %0d strobes, %0d transfers, flags %0h, scan_mode from cycle %0d",
             test_name, core_period, n_samples, n_host, n_resets, n_strobes, n_transfers, case_flags, scan_at);
  endtask

  initial begin
    string problem;
    load_case(problem);
    if (problem != "") begin
      finished = 1'b1;
      $display("BENCH FAIL [%s] %s", test_name, problem);
      $finish;
    end else begin
      loaded = 1'b1;
    end
  end

  // Generate clk_core and clk_half from one process so their rising edges coincide
  initial begin
    real origin;
    wait (loaded);
    #1.0;
    origin = $realtime;
    next_core_rise_ps = longint'(origin * 1000.0);
    for (longint k = 0; !finished; k++) begin
      #(origin + k * core_period - $realtime);
      clk_core = 1'b1;
      clk_half = (k % 2 == 0);
      core_rises++;
      next_core_rise_ps = longint'((origin + (k + 1) * core_period) * 1000.0);
      #(origin + (k + 0.5) * core_period - $realtime);
      clk_core = 1'b0;
      #(origin + (k + 0.9) * core_period - $realtime);
      ->core_sample;
      if ((k + 1) % 2 == 0)
        ->half_sample;
    end
  end

  // Generate clk_dfe
  initial begin
    real origin;
    wait (loaded);
    #1.3;
    origin = $realtime;
    for (longint k = 0; !finished; k++) begin
      #(origin + k * DFE_PERIOD - $realtime);
      clk_dfe = 1'b1;
      dfe_rises++;
      #(origin + (k + 0.5) * DFE_PERIOD - $realtime);
      clk_dfe = 1'b0;
    end
  end

  // Generate clk_reg
  initial begin
    real origin;
    wait (loaded);
    #1.7;
    origin = $realtime;
    for (longint k = 0; !finished; k++) begin
      #(origin + k * REG_PERIOD - $realtime);
      clk_reg = 1'b1;
      #(origin + (k + 0.5) * REG_PERIOD - $realtime);
      clk_reg = 1'b0;
      #(origin + (k + 1) * REG_PERIOD - REG_SAMPLE_LEAD - $realtime);
      ->reg_sample;
    end
  end

  // Release the start resets
  initial begin
    wait (loaded);
    repeat (INITIAL_RESET_CYCLES) @(posedge clk_dfe);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    release_core_rise = core_rises;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_dfe);
    rst_dfe_n = 1'b1;
    cycle0_rise = dfe_rises + 1;
    released = 1'b1;
    $display("[%s] resets released at %0.3f ns, clk_dfe cycle 0 follows", test_name, $realtime);
  end

  // West stream
  initial begin
    wait (released);
    for (int i = 0; i < n_samples; i++) begin
      if (i > 0) begin
        @(posedge clk_dfe);
        #(DFE_DRIVE_DELAY);
      end
      if (dfe_cycle_now() != longint'(i) - 1)
        report_error($sformatf("west line %0d driven in clk_dfe cycle %0d", i, dfe_cycle_now() + 1));
      dfe_valid = sample_mem[i][129];
      dfe_slot = sample_mem[i][128];
      dfe_data = sample_mem[i][127:0];

      // Count a clk_core edge in this same picosecond as one before the line, whichever process runs first
      present_core[i] = core_rises;
      if (longint'($realtime * 1000.0) >= next_core_rise_ps)
        present_core[i]++;
    end
    @(posedge clk_dfe);
    #(DFE_DRIVE_DELAY);
    dfe_valid = 1'b0;
    dfe_slot = 1'b0;
    dfe_data = '0;
    west_done = 1'b1;
  end

  // Reset events, one process per reset
  for (genvar which = 0; which < 4; which++) begin : reset_driver
    initial begin
      longint at;
      int cycles;
      wait (released);
      for (int i = 0; i < n_resets; i++) begin
        if (reset_mem[i][63:32] != which)
          continue;
        at = longint'(reset_mem[i][95:64]);
        cycles = int'(reset_mem[i][31:0]);
        wait_for_cycle(at);

        // Assert on a falling edge so that no capturing edge sees the change
        case (which)
          0, 1: @(negedge clk_core);
          2: @(negedge clk_dfe);
          default: @(negedge clk_reg);
        endcase
        if (!finished)
          $display("[%s] %s low for %0d cycles in clk_dfe cycle %0d", test_name, reset_name(which), cycles,
                   dfe_cycle_now() + 1);
        reset_count[which]++;
        reset_active[which] = 1'b1;
        if (which == 0)
          enable_low = 1'b1;
        if (which == 0 || which == 2)
          open_lenient_window();
        case (which)
          0: rst_core_n = 1'b0;
          1: rst_half_n = 1'b0;
          2: rst_dfe_n = 1'b0;
          default: rst_reg_n = 1'b0;
        endcase
        case (which)
          0: begin
            repeat (cycles) @(posedge clk_core);
            @(negedge clk_core);
          end
          1: begin
            repeat (cycles) @(posedge clk_half);
            @(negedge clk_core);
          end
          2: begin
            repeat (cycles) @(posedge clk_dfe);
            @(negedge clk_dfe);
          end
          default: begin
            repeat (cycles) @(posedge clk_reg);
            @(negedge clk_reg);
          end
        endcase
        case (which)
          0: rst_core_n = 1'b1;
          1: rst_half_n = 1'b1;
          2: rst_dfe_n = 1'b1;
          default: rst_reg_n = 1'b1;
        endcase
        reset_active[which] = 1'b0;
        if (which == 0 || which == 2)
          close_lenient_window();
      end
    end
  end

  // Test mode for the rest of the run, so that every later reset bypasses its synchronizer
  initial begin
    wait (released);
    if (scan_at > 0) begin
      wait_for_cycle(longint'(scan_at));
      @(negedge clk_core);
      scan_mode = 1'b1;
      if (!finished)
        $display("[%s] scan_mode high from clk_dfe cycle %0d", test_name, dfe_cycle_now() + 1);
    end
  end

  initial begin
    wait (released);
    for (int i = 0; i < n_resets; i++) begin
      while (dfe_cycle_now() < longint'(reset_mem[i][95:64]) + longint'(reset_mem[i][31:0]) + 2)
        @(posedge clk_dfe);
    end
    while (reset_active[0] || reset_active[1] || reset_active[2] || reset_active[3])
      @(posedge clk_dfe);
    resets_done = 1'b1;
  end

  // Host register port
  task automatic reg_access(input int index, input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit ok);
    int waited;
    real started;
    ok = 1'b0;
    read_data = '0;
    started = $realtime;

    // Set the request fields first, then raise reg_req
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && address == 12'h001) begin
      if (!enable_low && !data[0])
        open_lenient_window();
      enable_low = !data[0];
    end
    @(negedge clk_reg);
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(reg_sample);
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        report_error($sformatf("host op %0d: no reg_ack within %0d clk_reg cycles (%s 0x%03h)", index,
                               ACK_TIMEOUT_CYCLES, write ? "write" : "read", address));
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(reg_sample);
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        report_error($sformatf("host op %0d: reg_ack stays high after reg_req fell", index));
        return;
      end
    end while (reg_ack !== 1'b0);
    ok = 1'b1;
    if (lenient_open && lenient_until == 64'h7FFF_FFFF_FFFF_FFFF && write && address == 12'h001)
      close_lenient_window();
    if ($realtime - started > longest_access)
      longest_access = $realtime - started;
  endtask

  initial begin
    logic [31:0] at;
    logic [31:0] op;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] read_data;
    bit ok;
    int reads;
    wait (released);
    for (int i = 0; i < n_host; i++) begin
      {at, op, address, data, mask} = host_mem[i];
      wait_for_cycle(longint'(at));
      case (op)
        1: reg_access(i, 1'b1, address[11:0], data, read_data, ok);
        2: begin
          reg_access(i, 1'b0, address[11:0], '0, read_data, ok);
          if (ok && (read_data & mask) !== (data & mask))
            report_error($sformatf("host op %0d: read 0x%03h got 0x%08h, expected 0x%08h under mask 0x%08h", i,
                                   address[11:0], read_data, data, mask));
        end
        3: begin
          reads = 0;
          do begin
            reg_access(i, 1'b0, address[11:0], '0, read_data, ok);
            reads++;
          end while (ok && (read_data & mask) !== (data & mask) && reads < POLL_LIMIT);
          if (ok && (read_data & mask) !== (data & mask))
            report_error($sformatf("host op %0d: poll of 0x%03h saw 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                                   i, address[11:0], read_data, reads, data, mask));
        end
        4: reg_access(i, 1'b0, address[11:0], '0, read_data, ok);
        default: begin
          report_error($sformatf("host op %0d: unknown operation %0d", i, op));
          ok = 1'b0;
        end
      endcase
      if (!ok)
        break;
      host_ops_done++;
    end
    host_done = 1'b1;
  end

  // Register port protocol
  initial begin
    logic [7:0] reg_history;
    logic ack_previous;
    logic req_previous;
    logic we_previous;
    logic [31:0] rdata_previous;
    int core_low_run;
    int since_core_reset;
    int core_reset_seen;
    bit cleared;
    bit resetting;
    reg_history = '0;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    we_previous = 1'b0;
    rdata_previous = '0;
    core_low_run = 0;
    since_core_reset = 0;
    core_reset_seen = 0;
    forever begin
      @(reg_sample);
      reg_history = {reg_history[6:0], rst_reg_n};
      if (!rst_core_n || reset_count[0] != core_reset_seen) begin
        since_core_reset = 0;
        core_reset_seen = reset_count[0];
      end else begin
        since_core_reset++;
      end
      core_low_run = rst_core_n ? 0 : core_low_run + 1;
      cleared = !reg_history[3];
      resetting = reg_history[3:0] != 4'hF || since_core_reset < 16;

      if (released && !finished) begin
        assert (!$isunknown({reg_ack, reg_rdata}))
        else report_error("reg_ack or reg_rdata unknown");
        if (cleared) begin
          assert (reg_ack == 1'b0 && reg_rdata == '0)
          else report_error($sformatf("reg_ack %0b, reg_rdata 0x%08h while the register port is in reset",
                                      reg_ack, reg_rdata));
        end
        if (reg_ack && !ack_previous) begin
          assert (req_previous)
          else report_error("reg_ack rose without reg_req");
          assert (!cleared && core_low_run < 4)
          else report_error("reg_ack rose while the core or the register port was in reset");
        end
        if (!reg_ack && ack_previous && req_previous) begin
          assert (resetting)
          else report_error("reg_ack fell while reg_req was high");
        end
        if (reg_rdata != rdata_previous) begin
          assert ((reg_ack && !ack_previous && req_previous && !we_previous) || (resetting && reg_rdata == '0))
          else report_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h outside a read acknowledge",
                                      rdata_previous, reg_rdata));
        end
      end
      ack_previous = reg_ack;
      req_previous = reg_req;
      we_previous = reg_we;
      rdata_previous = reg_rdata;
    end
  end

  // North timing result
  initial begin
    logic [7:0] core_history;
    logic strobe_previous;
    logic [23:0] timing_previous;
    logic lock_previous;
    bit cleared;
    bit resetting;
    logic [95:0] expected;
    int end_guard;
    int latency;
    core_history = '0;
    strobe_previous = 1'b0;
    timing_previous = '0;
    lock_previous = 1'b0;
    forever begin
      @(core_sample);
      core_history = {core_history[6:0], rst_core_n};
      cleared = !core_history[3];
      resetting = core_history[3:0] != 4'hF;

      if (released && !finished) begin
        assert (!$isunknown({tim_strobe, tim_lock, tim_timing}))
        else report_error("tim_strobe, tim_lock or tim_timing unknown");
        if (cleared) begin
          assert (tim_strobe == 1'b0 && tim_lock == 1'b0 && tim_timing == '0)
          else report_error($sformatf("tim_strobe %0b, tim_lock %0b, tim_timing 0x%06h while the core is in reset",
                                      tim_strobe, tim_lock, tim_timing));
        end
        assert (!(tim_strobe && strobe_previous))
        else report_error("tim_strobe high for two cycles");

        if (tim_strobe && !cleared) begin
          if (strobes_seen >= n_strobes) begin
            report_error($sformatf("extra tim_strobe %0d: timing 0x%06h lock %0b", strobes_seen, tim_timing,
                                   tim_lock));
          end else begin
            expected = strobe_mem[strobes_seen];
            latency = -1;
            end_guard = int'(expected[95:64]);
            if (end_guard < 0 || end_guard >= n_samples || present_core[end_guard] < 0) begin
              report_error($sformatf("tim_strobe %0d before its end guard line %0d was presented", strobes_seen,
                                     end_guard));
            end else begin
              latency = int'(core_rises - present_core[end_guard]);
              if (latency > max_latency)
                max_latency = latency;
              assert (latency <= STROBE_LATENCY_LIMIT)
              else report_error($sformatf("tim_strobe %0d: latency %0d clk_core cycles after end guard line %0d was presented, limit %0d",
                                          strobes_seen, latency, end_guard, STROBE_LATENCY_LIMIT));
            end
            assert (tim_timing == expected[55:32] && tim_lock == expected[0] && expected[31:1] == '0)
            else report_error($sformatf("tim_strobe %0d: got position %0d fraction %0d sequence %0d lock %0b, expected position %0d fraction %0d sequence %0d lock %0d",
                                        strobes_seen, tim_timing[23:12], tim_timing[11:6], tim_timing[5:0], tim_lock,
                                        expected[55:44], expected[43:38], expected[37:32], expected[31:0]));
            $display("[%s] strobe %0d/%0d: position %0d fraction %0d sequence %0d lock %0b, latency %0d cycles",
                     test_name, strobes_seen + 1, n_strobes, tim_timing[23:12], tim_timing[11:6], tim_timing[5:0],
                     tim_lock, latency);
          end
          strobes_seen++;
        end else if (!tim_strobe && !cleared) begin
          assert (tim_timing == timing_previous || (resetting && tim_timing == '0))
          else report_error($sformatf("tim_timing changed from 0x%06h to 0x%06h without tim_strobe", timing_previous,
                                      tim_timing));
          assert (tim_lock == lock_previous || (lock_previous && (enable_low || resetting)))
          else report_error($sformatf("tim_lock changed to %0b without tim_strobe", tim_lock));
        end
      end
      strobe_previous = tim_strobe;
      timing_previous = tim_timing;
      lock_previous = tim_lock;
    end
  end

  // East stream
  initial begin
    logic [7:0] half_history;
    logic [63:0] data_previous;
    logic ant_previous;
    int core_low_run;
    int since_core_reset;
    int core_reset_seen;
    bit cleared;
    bit resetting;
    bit found;
    bit unjudged;
    logic next_ant;
    logic [79:0] expected;
    real ant0_time;
    longint period;
    real stray;
    half_history = '0;
    data_previous = '0;
    ant_previous = 1'b0;
    core_low_run = 0;
    since_core_reset = 0;
    core_reset_seen = 0;
    ant0_time = -1.0;
    next_ant = 1'b0;
    forever begin
      @(half_sample);
      half_history = {half_history[6:0], rst_half_n};
      if (!rst_core_n || reset_count[0] != core_reset_seen) begin
        since_core_reset = 0;
        core_reset_seen = reset_count[0];
      end else begin
        since_core_reset++;
      end
      core_low_run = rst_core_n ? 0 : core_low_run + 1;
      cleared = !half_history[3];
      resetting = half_history[3:0] != 4'hF || since_core_reset < 32;

      // Arm the resynchronisation once a clk_half reset has acted
      if (cleared && case_flags[0] && reset_count[1] > 0)
        resync_pending = 1'b1;

      if (released && !finished) begin
        assert (!$isunknown({fft_valid, fft_ant, fft_sym}))
        else report_error("fft_valid, fft_ant or fft_sym unknown");
        assert (!(fft_sym && (!fft_valid || fft_ant)))
        else report_error($sformatf("fft_sym high with fft_valid %0b and fft_ant %0b", fft_valid, fft_ant));
        if (cleared || core_low_run >= 8) begin
          assert (!fft_valid)
          else report_error("east transfer while the output stage is in reset");
        end
        if (!fft_valid && !resetting) begin
          assert (fft_data === data_previous && fft_ant === ant_previous)
          else report_error($sformatf("fft_data or fft_ant changed while fft_valid was low: 0x%016h/%0b to 0x%016h/%0b",
                                      data_previous, ant_previous, fft_data, fft_ant));
        end

        // Check that antennas 0 and 1 lead every time sample
        if (cleared || since_core_reset == 16)
          next_ant = 1'b0;
        if (fft_valid && !cleared) begin
          assert (fft_ant == next_ant || resetting)
          else report_error($sformatf("east transfer with fft_ant %0b where fft_ant %0b was due", fft_ant, next_ant));
          next_ant = !fft_ant;
        end

        // Leave out a transfer that the specification does not decide
        unjudged = 1'b0;
        if (fft_valid && !cleared && !resync_pending && lenient_window()) begin
          if (transfers_seen >= n_transfers || out_mem[transfers_seen] != {14'b0, fft_sym, fft_ant, fft_data}) begin
            unjudged = 1'b1;
            lenient_transfers++;
            if (!finished)
              $display("[%s] transfer 0x%016h ant %0b sym %0b after a restart or ENABLE fall left unjudged", test_name,
                       fft_data, fft_ant, fft_sym);
          end
        end

        if (fft_valid && !cleared && !unjudged) begin
          found = 1'b1;
          if (resync_pending) begin
            resync_pending = 1'b0;
            assert (fft_ant == 1'b0)
            else report_error("first east transfer after reset carries antennas 2 and 3");
            found = 1'b0;
            for (int j = transfers_seen; j < n_transfers; j++) begin
              if (out_mem[j][64] == fft_ant && out_mem[j][65] == fft_sym && out_mem[j][63:0] == fft_data) begin
                $display("[%s] east port resynchronised after reset: expected transfers %0d to %0d skipped",
                         test_name, transfers_seen, j - 1);
                resync_skipped += j - transfers_seen;
                transfers_seen = j;
                found = 1'b1;
                break;
              end
            end
            if (!found)
              report_error($sformatf("first east transfer after reset (0x%016h ant %0b sym %0b) matches no later expected transfer",
                                     fft_data, fft_ant, fft_sym));
          end
          if (found && transfers_seen >= n_transfers) begin
            report_error($sformatf("extra east transfer: 0x%016h ant %0b sym %0b", fft_data, fft_ant, fft_sym));
          end else if (found) begin
            expected = out_mem[transfers_seen];
            assert (fft_data == expected[63:0] && fft_ant == expected[64] && fft_sym == expected[65])
            else report_error($sformatf("east transfer %0d: got 0x%016h ant %0b sym %0b, expected 0x%016h ant %0b sym %0b",
                                        transfers_seen, fft_data, fft_ant, fft_sym, expected[63:0], expected[64],
                                        expected[65]));
            transfers_seen++;

            // Give each complete time sample the input period nearest to its place after the first one
            if (!fft_ant) begin
              ant0_time = $realtime;
            end else if (ant0_time >= 0.0) begin
              if (first_ant0_time < 0.0) begin
                first_ant0_time = ant0_time;
              end else begin
                period = longint'((ant0_time - first_ant0_time) / DFE_PERIOD);
                stray = ant0_time - first_ant0_time - real'(period) * DFE_PERIOD;
                if (stray < 0.0)
                  stray = -stray;
                if (stray > east_spread)
                  east_spread = stray;
                if (period > last_period + 1)
                  east_gaps += int'(period - last_period - 1);
                last_period = period;
              end
              last_ant0_time = ant0_time;
              ant0_time = -1.0;
              steady_ant0++;
              steady_transfers += 2;
            end
          end
        end
      end
      data_previous = fft_data;
      ant_previous = fft_ant;
    end
  end

  // Progress
  initial begin
    wait (released);
    forever begin
      repeat (2048) @(posedge clk_dfe);
      if (!finished)
        $display("[%s] clk_dfe cycle %0d/%0d: host ops %0d/%0d, strobes %0d/%0d, transfers %0d/%0d", test_name,
                 dfe_cycle_now(), n_samples, host_ops_done, n_host, strobes_seen, n_strobes, transfers_seen,
                 n_transfers);
    end
  end

  // End of run
  initial begin
    wait (released);
    wait (west_done && host_done && resets_done);
    repeat (DRAIN_CYCLES) @(posedge clk_dfe);
    if (host_ops_done < n_host)
      report_error($sformatf("host ops done %0d of %0d", host_ops_done, n_host));
    if (strobes_seen < n_strobes)
      report_error($sformatf("strobes seen %0d of %0d expected", strobes_seen, n_strobes));
    if (transfers_seen < n_transfers)
      report_error($sformatf("east transfers seen %0d of %0d expected", transfers_seen, n_transfers));
    finish_run();
  end

  // Stop soon after the first error
  initial begin
    wait (error_count > 0);
    repeat (25) @(posedge clk_dfe);
    finish_run();
  end

  // Watchdog
  initial begin
    wait (released);
    while (dfe_cycle_now() < watchdog_cycle)
      @(posedge clk_dfe);
    report_error($sformatf("watchdog: run not finished by clk_dfe cycle %0d (samples %0b, host %0b, resets %0b)",
                           watchdog_cycle, west_done, host_done, resets_done));
    finish_run();
  end

endmodule

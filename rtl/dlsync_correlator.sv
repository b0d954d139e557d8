// Preamble correlator

module dlsync_correlator #(
  parameter int TAPS = 64
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_slot,
  input  logic [15:0] smp_round,
  input  logic        smp_restart,
  input  logic        tag_win,
  input  logic [12:0] tag_pos,
  input  logic        tag_first,
  input  logic        tag_sram,
  input  logic        tag_last,
  input  logic [4:0]  preamble,
  input  logic        hm_pre_req,
  input  logic        hm_pre_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] hm_pre_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hm_pre_wdata,
  output logic        hm_pre_done,
  output logic [31:0] hm_pre_rdata,
  output logic        corr_valid,
  output logic [1:0]  corr_ant,
  output logic [12:0] corr_i,
  output logic [12:0] corr_q,
  output logic        corr_tag_win,
  output logic [12:0] corr_tag_pos,
  output logic        corr_tag_first,
  output logic        corr_tag_sram,
  output logic        corr_tag_last
);

  // Sample n - 2k meets tap k, so the newest 2 TAPS - 1 samples are enough
  localparam int LENGTH = 2 * TAPS - 1;

  // Each product leaves its sign bit inverted, which costs -16 per product
  localparam logic [12:0] BIAS = 13'(-32 * TAPS);

  // Count the tree bits, four a tap in weight 1 and two in weights 2 to 16
  function automatic int tree_height(input int column);
    int height;
    height = (column == 0) ? 4 * TAPS : (column <= 4) ? 2 * TAPS : 0;
    return height + int'(BIAS[column]);
  endfunction

  function automatic int tree_base(input int column);
    int total;
    total = 0;
    for (int c = 0; c < column; c++) begin
      total += tree_height(c);
    end
    return total;
  endfunction

  function automatic logic [129:0] tree_heights();
    logic [129:0] heights;
    for (int c = 0; c < 13; c++) begin
      heights[10*c +: 10] = 10'(tree_height(c));
    end
    return heights;
  endfunction

  localparam int TREE_BITS = tree_base(13);
  localparam logic [129:0] TREE_HEIGHTS = tree_heights();

  // Host access states
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_LATCH,
    HOST_WAIT,
    HOST_WRITE,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  host_state_t host_next;

  // Sample windows and taps
  logic                window_clk;
  logic [3:0]          window [4][LENGTH];
  logic [LENGTH-1:0]   filled;
  logic                empty;
  logic [7:0]          low_taps [32];
  logic [7:0]          high_taps [TAPS-32];
  logic                low_clk;
  logic                high_clk;
  logic                low_ready;
  logic                high_ready;

  // Preamble memory
  logic                ram_ce;
  logic                ram_we;
  logic [5:0]          ram_addr;
  logic [255:0]        ram_wdata;
  logic [255:0]        ram_rdata;
  logic                merge_clk;
  logic                answer_clk;
  logic [2:0]          fetch;
  logic                reload;
  logic                host_free;
  logic                host_issue;
  logic [2:0]          host_lane;

  // Pipeline
  logic [3:0]          select;
  logic [1:0]          select_ant;
  logic                stage_valid;
  logic [1:0]          stage_ant;
  logic [16:0]         tag_sample;
  logic                tag_clk;
  logic [TREE_BITS-1:0] i_bits;
  logic [TREE_BITS-1:0] q_bits;
  logic [12:0]         i_sum;
  logic [12:0]         i_carry;
  logic [12:0]         q_sum;
  logic [12:0]         q_carry;

  // Gate the window clock to the sample strobe
  dlsync_clock_gate window_gate (
    .clk         (clk_core),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Shift the new sample into every antenna window. Odd positions hold the
  // complement, so that each stage loads the inverted output of the stage
  // before it, which the kit's flip-flops provide without an inverter.
  always_ff @(posedge window_clk) begin
    for (int a = 0; a < 4; a++) begin
      window[a][0] <= smp_round[4*a +: 4];
      for (int j = 1; j < LENGTH; j++) begin
        window[a][j] <= ~window[a][j-1];
      end
    end
  end

  // Mark window positions filled since the restart
  always_ff @(posedge window_clk) begin
    filled <= {filled[LENGTH-2:0] & {(LENGTH - 1){~empty}}, 1'b1};
    tag_sample <= {tag_win, tag_pos, tag_first, tag_sram, tag_last};
  end

  // A restart empties the windows at the next sample, after the last old
  // sample has left the products.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      empty <= 1'b1;
    end else if (smp_restart) begin
      empty <= 1'b1;
    end else if (smp_valid) begin
      empty <= 1'b0;
    end
  end

  // Reload the taps at a slot marker, word 2p and then word 2p+1
  assign reload = smp_valid & smp_slot;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch <= '0;
      low_ready <= 1'b0;
      high_ready <= 1'b0;
    end else begin
      fetch <= {fetch[1:0], reload};
      low_ready <= low_ready | fetch[1];
      high_ready <= high_ready | fetch[2];
    end
  end

  dlsync_clock_gate low_gate (
    .clk         (clk_core),
    .enable      (fetch[1]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  dlsync_clock_gate high_gate (
    .clk         (clk_core),
    .enable      (fetch[2]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int k = 0; k < 32; k++) begin
      low_taps[k] <= ram_rdata[8*k +: 8];
    end
  end

  always_ff @(posedge high_clk) begin
    for (int k = 0; k < TAPS - 32; k++) begin
      high_taps[k] <= ram_rdata[8*k +: 8];
    end
  end

  // Step through the antennas, one a cycle
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      select <= '0;
      stage_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      select <= {select[2:0], smp_valid};
      stage_valid <= |select;
      corr_valid <= stage_valid;
    end
  end

  assign select_ant = {select[3] | select[2], select[3] | select[1]};

  always_ff @(posedge clk_core) begin
    stage_ant <= select_ant;
    corr_ant <= stage_ant;
  end

  // Form the products of every tap and place their bits in the trees
  for (genvar k = 0; k < TAPS; k++) begin : tap
    logic [3:0] sample;
    logic [7:0] taps;
    logic       live;
    logic       i_one;
    logic       i_minus;
    logic       i_two;
    logic       q_one;
    logic       q_minus;
    logic       q_two;
    logic [3:0] ii_value;
    logic       ii_sign_n;
    logic       ii_negative;
    logic [3:0] qq_value;
    logic       qq_sign_n;
    logic       qq_negative;
    logic [3:0] qi_value;
    logic       qi_sign_n;
    logic       qi_negative;
    logic [3:0] iq_value;
    logic       iq_sign_n;
    logic       iq_negative;

    // Select the antenna
    always_comb begin
      sample = '0;
      for (int a = 0; a < 4; a++) begin
        sample = sample | ({4{select[a]}} & window[a][2*k]);
      end
    end

    // Take the tap, and zero the sample before the restart and before the first reload
    if (k < 32) begin : low
      assign taps = low_taps[k];
      assign live = filled[2*k] & low_ready;
    end else begin : high
      assign taps = high_taps[k-32];
      assign live = filled[2*k] & high_ready;
    end

    // Decode the 2-bit digits
    assign i_one = live & ~sample[3] & sample[2];
    assign i_minus = live & sample[3] & sample[2];
    assign i_two = live & sample[3] & ~sample[2];
    assign q_one = live & ~sample[1] & sample[0];
    assign q_minus = live & sample[1] & sample[0];
    assign q_two = live & sample[1] & ~sample[0];

    // Form the CI terms xI tI and xQ tQ
    dlsync_corr_product ii (
      .one      (i_one),
      .minus    (i_minus),
      .two      (i_two),
      .tap      (taps[7:4]),
      .value    (ii_value),
      .sign_n   (ii_sign_n),
      .negative (ii_negative)
    );

    dlsync_corr_product qq (
      .one      (q_one),
      .minus    (q_minus),
      .two      (q_two),
      .tap      (taps[3:0]),
      .value    (qq_value),
      .sign_n   (qq_sign_n),
      .negative (qq_negative)
    );

    // Form the CQ terms xQ tI and -xI tQ
    dlsync_corr_product qi (
      .one      (q_one),
      .minus    (q_minus),
      .two      (q_two),
      .tap      (taps[7:4]),
      .value    (qi_value),
      .sign_n   (qi_sign_n),
      .negative (qi_negative)
    );

    dlsync_corr_product #(
      .NEGATE (1'b1)
    ) iq (
      .one      (i_one),
      .minus    (i_minus),
      .two      (i_two),
      .tap      (taps[3:0]),
      .value    (iq_value),
      .sign_n   (iq_sign_n),
      .negative (iq_negative)
    );

    // Place the bits by weight
    assign i_bits[tree_base(0) + 4*k +: 4] = {qq_negative, qq_value[0], ii_negative, ii_value[0]};
    assign q_bits[tree_base(0) + 4*k +: 4] = {iq_negative, iq_value[0], qi_negative, qi_value[0]};
    for (genvar c = 1; c < 4; c++) begin : weight
      assign i_bits[tree_base(c) + 2*k +: 2] = {qq_value[c], ii_value[c]};
      assign q_bits[tree_base(c) + 2*k +: 2] = {iq_value[c], qi_value[c]};
    end
    assign i_bits[tree_base(4) + 2*k +: 2] = {qq_sign_n, ii_sign_n};
    assign q_bits[tree_base(4) + 2*k +: 2] = {iq_sign_n, qi_sign_n};
  end

  // Add the constant of the inverted sign bits
  for (genvar c = 0; c < 13; c++) begin : bias
    if (BIAS[c]) begin : one
      assign i_bits[tree_base(c + 1) - 1] = 1'b1;
      assign q_bits[tree_base(c + 1) - 1] = 1'b1;
    end
  end

  // Reduce both sums over two stages
  dlsync_corr_compress #(
    .WIDTH   (13),
    .BITS    (TREE_BITS),
    .HEIGHTS (TREE_HEIGHTS),
    .TAIL    (6)
  ) i_tree (
    .clk       (clk_core),
    .bits      (i_bits),
    .row_sum   (i_sum),
    .row_carry (i_carry)
  );

  dlsync_corr_compress #(
    .WIDTH   (13),
    .BITS    (TREE_BITS),
    .HEIGHTS (TREE_HEIGHTS),
    .TAIL    (6)
  ) q_tree (
    .clk       (clk_core),
    .bits      (q_bits),
    .row_sum   (q_sum),
    .row_carry (q_carry)
  );

  // Add the rows
  always_ff @(posedge clk_core) begin
    corr_i <= i_sum + i_carry;
    corr_q <= q_sum + q_carry;
  end

  // Hand the sample tag over with antenna 0
  dlsync_clock_gate tag_gate (
    .clk         (clk_core),
    .enable      (select[1]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    {corr_tag_win, corr_tag_pos, corr_tag_first, corr_tag_sram, corr_tag_last} <= tag_sample;
  end

  // Keep the preambles
  dlsync_sram_64x256 preamble_ram (
    .clk   (clk_core),
    .test_enable (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // The host takes the SRAM only when the tap reload leaves it free
  assign host_free = ~reload & ~fetch[0];
  assign host_issue = host_free & (((host_state == HOST_IDLE) & hm_pre_req) | ((host_state == HOST_LATCH) & hm_pre_we) | (host_state == HOST_WAIT));
  assign host_lane = hm_pre_addr[2:0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= reload | fetch[0] | host_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reload) begin
      ram_we <= 1'b0;
      ram_addr <= {preamble, 1'b0};
    end else if (fetch[0]) begin
      ram_we <= 1'b0;
      ram_addr <= {ram_addr[5:1], 1'b1};
    end else if (host_issue) begin
      ram_we <= host_state != HOST_IDLE;
      ram_addr <= hm_pre_addr[8:3];
    end
  end

  // Step the host access, a read and for a write also a merge and a write
  always_comb begin
    host_next = host_state;
    case (host_state)
      HOST_IDLE: begin
        if (host_issue) begin
          host_next = HOST_READ;
        end
      end
      HOST_READ: begin
        host_next = HOST_LATCH;
      end
      HOST_LATCH: begin
        if (~hm_pre_we) begin
          host_next = HOST_DONE;
        end else if (host_issue) begin
          host_next = HOST_WRITE;
        end else begin
          host_next = HOST_WAIT;
        end
      end
      HOST_WAIT: begin
        if (host_issue) begin
          host_next = HOST_WRITE;
        end
      end
      HOST_WRITE: begin
        host_next = HOST_DONE;
      end
      default: begin
        host_next = HOST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      host_state <= HOST_IDLE;
    end else begin
      host_state <= host_next;
    end
  end

  assign hm_pre_done = host_state == HOST_DONE;

  // Capture the lane for a read, or merge the host lane into the word
  dlsync_clock_gate answer_gate (
    .clk         (clk_core),
    .enable      ((host_state == HOST_LATCH) & ~hm_pre_we),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hm_pre_rdata <= ram_rdata[32*host_lane +: 32];
  end

  dlsync_clock_gate merge_gate (
    .clk         (clk_core),
    .enable      ((host_state == HOST_LATCH) & hm_pre_we),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int l = 0; l < 8; l++) begin
      ram_wdata[32*l +: 32] <= (host_lane == 3'(l)) ? hm_pre_wdata : ram_rdata[32*l +: 32];
    end
  end

endmodule

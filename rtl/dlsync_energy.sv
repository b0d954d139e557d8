// Energy window and accumulation

module dlsync_energy (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        smp_restart,
  input  logic        corr_valid,
  input  logic [1:0]  corr_ant,
  input  logic [12:0] corr_i,
  input  logic [12:0] corr_q,
  input  logic        corr_tag_win,
  input  logic [12:0] corr_tag_pos,
  input  logic        corr_tag_first,
  input  logic        corr_tag_sram,
  input  logic        corr_tag_last,
  input  logic        hm_ene_req,
  input  logic        hm_ene_we,
  input  logic [11:0] hm_ene_addr,
  input  logic [31:0] hm_ene_wdata,
  output logic        hm_ene_done,
  output logic [31:0] hm_ene_rdata,
  output logic        acc_valid,
  output logic [31:0] acc_value,
  output logic [12:0] acc_pos,
  output logic        acc_last,
  output logic        acc_first
);

  // The restart clears the window sum between the last old sample and the
  // first new one. W is written 8 cycles after smp_valid, and samples are at
  // least 4 cycles apart with the restart in between.
  localparam int RESTART_DELAY = 8;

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

  // Squares and antenna sum
  logic [25:0]  square_sum;
  logic [25:0]  square_carry;
  logic         square_valid;
  logic         square_first;
  logic         square_last;
  logic         energy_clk;
  logic [25:0]  energy_base;
  logic [25:0]  energy_fold_sum;
  logic [25:0]  energy_fold_carry;
  logic [25:0]  energy;
  logic         energy_done;

  // Sliding sum
  logic [RESTART_DELAY-1:0] restart_line;
  logic         clear;
  logic         history_clk;
  logic         window_clk;
  logic [25:0]  history [16];
  logic [4:0]   fill;
  logic [29:0]  oldest;
  logic [29:0]  window_fold_sum;
  logic [29:0]  window_fold_carry;
  logic [29:0]  window_sum;
  logic         window_done;

  // Sample tag
  logic         tag_clk;
  logic         tag_win;
  logic [12:0]  tag_pos;
  logic         tag_first;
  logic         tag_sram;
  logic         tag_last;

  // Accumulation
  logic         position_prior;
  logic         update;
  logic [31:0]  previous;
  logic [32:0]  total;
  logic [31:0]  accumulated;
  logic         prior_clk;
  logic [31:0]  prior;

  // Energy SRAMs
  logic [3:0]   ram_access;
  logic [3:0]   ram_ce;
  logic         ram_write;
  logic [7:0]   ram_next;
  logic         ram_fill;
  logic [127:0] ram_rdata [4];
  logic [127:0] word;
  logic [127:0] word_next;
  logic [127:0] read_word;
  logic         write_load;
  logic         write_clk;
  logic [127:0] write_word;
  logic [1:0]   data_bank;
  logic         data_fill;
  logic         fetch;
  logic         store;
  logic         host_issue;
  logic [1:0]   host_bank;
  logic [1:0]   host_lane;
  logic         host_merge;
  logic         answer_clk;

  // Square both parts of each antenna
  dlsync_energy_square square (
    .clk       (clk_core),
    .value_i   (corr_i),
    .value_q   (corr_q),
    .row_sum   (square_sum),
    .row_carry (square_carry)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      square_valid <= 1'b0;
      ram_fill <= 1'b0;
      data_fill <= 1'b0;
      energy_done <= 1'b0;
      window_done <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      square_valid <= corr_valid;
      ram_fill <= fetch;
      data_fill <= ram_fill;
      energy_done <= square_valid & square_last;
      window_done <= energy_done;
      acc_valid <= window_done & tag_win;
    end
  end

  always_ff @(posedge clk_core) begin
    square_first <= corr_ant == 2'd0;
    square_last <= corr_ant == 2'd3;
  end

  // Sum the antennas in one cycle
  assign energy_base = square_first ? '0 : energy;
  assign energy_fold_sum = energy_base ^ square_sum ^ square_carry;
  assign energy_fold_carry = {(energy_base[24:0] & square_sum[24:0]) | (energy_base[24:0] & square_carry[24:0]) | (square_sum[24:0] & square_carry[24:0]), 1'b0};

  dlsync_clock_gate energy_gate (
    .clk         (clk_core),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= energy_fold_sum + energy_fold_carry;
  end

  // Delay the restart to the gap between old and new samples
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      restart_line <= '0;
    end else begin
      restart_line <= {restart_line[RESTART_DELAY-2:0], smp_restart};
    end
  end

  assign clear = restart_line[RESTART_DELAY-1];

  // Keep the last 16 energies
  dlsync_clock_gate history_gate (
    .clk         (clk_core),
    .enable      (energy_done),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Odd entries hold the complement, so that each stage loads the inverted
  // output of the stage before it. Entry 15 then holds ~E(n-16), the
  // operand of the subtraction.
  always_ff @(posedge history_clk) begin
    history[0] <= energy;
    for (int k = 1; k < 16; k++) begin
      history[k] <= ~history[k-1];
    end
  end

  // Update the running sum, W + E - E(n-16), with E before the restart zero
  assign oldest = fill[4] ? {4'hf, history[15]} : '1;
  assign window_fold_sum = window_sum ^ {4'h0, energy} ^ oldest;
  assign window_fold_carry = {(window_sum[28:0] & {3'h0, energy}) | (window_sum[28:0] & oldest[28:0]) | ({3'h0, energy} & oldest[28:0]), 1'b1};

  dlsync_clock_gate window_gate (
    .clk         (clk_core),
    .enable      (energy_done | clear),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (clear) begin
      window_sum <= '0;
      fill <= '0;
    end else begin
      window_sum <= window_fold_sum + window_fold_carry;
      fill <= fill + {4'h0, ~fill[4]};
    end
  end

  // Take the tag with antenna 3
  dlsync_clock_gate tag_gate (
    .clk         (clk_core),
    .enable      (corr_valid & (corr_ant == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_win <= corr_tag_win;
    tag_pos <= corr_tag_pos;
    tag_first <= corr_tag_first;
    tag_sram <= corr_tag_sram;
    tag_last <= corr_tag_last;
  end

  assign acc_pos = tag_pos;
  assign acc_last = tag_last;
  assign acc_first = tag_first;

  // Add the window sum to the stored value and saturate
  assign position_prior = tag_pos == 13'h1fff;
  assign previous = position_prior ? prior : word[32*tag_pos[1:0] +: 32];
  assign total = {1'b0, previous} + {3'b000, window_sum};
  assign accumulated = tag_first ? {2'b00, window_sum} : total[32] ? '1 : total[31:0];

  always_ff @(posedge clk_core) begin
    acc_value <= accumulated;
  end

  // Keep position -1 in a register
  dlsync_clock_gate prior_gate (
    .clk         (clk_core),
    .enable      (window_done & tag_win & position_prior),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    prior <= accumulated;
  end

  // Read a group of four positions before its first one, write it after its last
  assign fetch = corr_valid & (corr_ant == 2'd3) & corr_tag_win & corr_tag_sram & ~corr_tag_first & ~corr_tag_pos[12] & (corr_tag_pos[1:0] == 2'd0);
  assign update = window_done & tag_win & tag_sram & ~tag_pos[12];
  assign store = update & (tag_pos[1:0] == 2'd3);

  // The host takes a cycle in which the datapath issues nothing
  assign host_issue = ~fetch & ~store & (((host_state == HOST_IDLE) & hm_ene_req) | ((host_state == HOST_LATCH) & hm_ene_we) | (host_state == HOST_WAIT));
  assign host_bank = hm_ene_addr[3:2];
  assign host_lane = hm_ene_addr[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_access[b] = (fetch & (corr_tag_pos[3:2] == 2'(b))) | (store & (tag_pos[3:2] == 2'(b))) | (host_issue & (host_bank == 2'(b)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ram_ce <= '0;
    end else begin
      ram_ce <= ram_access;
    end
  end

  always_ff @(posedge clk_core) begin
    data_bank <= {ram_ce[3] | ram_ce[2], ram_ce[3] | ram_ce[1]};
  end

  // Pick the write enable and address of the next access
  always_comb begin
    if (fetch) begin
      ram_write = 1'b0;
      ram_next = corr_tag_pos[11:4];
    end else if (store) begin
      ram_write = 1'b1;
      ram_next = tag_pos[11:4];
    end else begin
      ram_write = host_state != HOST_IDLE;
      ram_next = hm_ene_addr[11:4];
    end
  end

  // Load the write data only for a write. The four banks share it, because a copy for each bank would cost 384
  // flip-flops, which the fixed outline cannot take. Each bank takes it through an AND with its own registered ce
  // and we, so the data pins of a bank stay at zero except in the cycle of a write to that bank.
  assign write_load = ~fetch & (store | (host_issue & (host_state != HOST_IDLE)));

  dlsync_clock_gate write_gate (
    .clk         (clk_core),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= word_next;
  end

  // Give each bank its own address and write enable, loaded only by an access to that bank
  for (genvar b = 0; b < 4; b++) begin : bank
    logic         address_clk;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] write_data;

    dlsync_clock_gate address_gate (
      .clk         (clk_core),
      .enable      (ram_access[b]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      we <= ram_write;
      addr <= ram_next;
    end

    // Gate the shared write data
    assign write_data = write_word & {128{ram_ce[b] & we}};

    dlsync_sram_256x128 ram (
      .clk   (clk_core),
      .test_enable (scan_en),
      .ce    (ram_ce[b]),
      .we    (we),
      .addr  (addr),
      .wdata (write_data),
      .rdata (ram_rdata[b])
    );
  end

  assign read_word = ram_rdata[data_bank];

  // Load the group word from the SRAM, or one lane from the sum or the host
  assign host_merge = (host_state == HOST_LATCH) & hm_ene_we;

  for (genvar l = 0; l < 4; l++) begin : lane
    logic        lane_clk;
    logic        lane_load;
    logic        capture;
    logic [31:0] value;
    logic [31:0] value_next;

    assign capture = data_fill | host_merge;
    assign lane_load = capture | (update & (tag_pos[1:0] == 2'(l)));

    always_comb begin
      if (host_merge & (host_lane == 2'(l))) begin
        value_next = hm_ene_wdata;
      end else if (capture) begin
        value_next = read_word[32*l +: 32];
      end else begin
        value_next = accumulated;
      end
    end

    dlsync_clock_gate lane_gate (
      .clk         (clk_core),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= value_next;
    end

    assign word[32*l +: 32] = value;
    assign word_next[32*l +: 32] = lane_load ? value_next : value;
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
        if (~hm_ene_we) begin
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

  assign hm_ene_done = host_state == HOST_DONE;

  // Return the lane of a host read
  dlsync_clock_gate answer_gate (
    .clk         (clk_core),
    .enable      ((host_state == HOST_LATCH) & ~hm_ene_we),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hm_ene_rdata <= read_word[32*host_lane +: 32];
  end

endmodule

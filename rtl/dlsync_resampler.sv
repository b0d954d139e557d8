// Delay buffer and interpolator

module dlsync_resampler (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         smp_restart,
  input  logic         rs_apply,
  input  logic [15:0]  rs_delay,
  input  logic         rs_aligned,
  input  logic         rs_symstart,
  input  logic         hm_res_req,
  input  logic         hm_res_we,
  input  logic [1:0]   hm_res_sel,
  input  logic [11:0]  hm_res_addr,
  input  logic [31:0]  hm_res_wdata,
  output logic         hm_res_done,
  output logic [31:0]  hm_res_rdata,
  output logic         out_valid,
  output logic [1:0]   out_ant,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic         out_sym
);

  localparam logic [1:0] SEL_DELAY = 2'd0;
  localparam logic [1:0] SEL_COEF_A = 2'd1;
  localparam logic [1:0] SEL_COEF_B = 2'd2;

  // Carry-save tree of 24 product rows, 4 rows of the last digits' negation bits and the offset row
  localparam int ROWS = 29;
  localparam int LEVELS = 8;
  localparam int ROW_COUNT [LEVELS+1] = '{29, 20, 14, 10, 7, 5, 4, 3, 2};
  localparam logic [28:0] ROW_OFFSET = 29'h0aac0100;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_ISSUE,
    HOST_ACCESS,
    HOST_DATA,
    HOST_REST
  } host_state_t;

  // Write position and delay in use
  logic [9:0]   write_slot;
  logic [9:0]   slot;
  logic [10:0]  fill_count;
  logic [10:0]  fill_base;
  logic [9:0]   delay_back;
  logic [9:0]   delay_ahead;
  logic [5:0]   delay_phase;

  // Sample pipeline
  logic         stage1_valid;
  logic         stage1_apply;
  logic         stage1_sym;
  logic [9:0]   stage1_slot;
  logic [9:0]   oldest;
  logic [7:0]   word_ahead;
  logic [1:0]   newest_bank;
  logic         fill_ok;
  logic         history_ok;
  logic         refill;
  logic         stage2_valid;
  logic         stage2_apply;
  logic         stage2_sym;
  logic         stage2_refill;
  logic [1:0]   stage2_rotate;
  logic         stage3_valid;
  logic         stage3_apply;
  logic         stage3_sym;
  logic         stage3_refill;
  logic [1:0]   stage3_rotate;

  // SRAM ports
  logic [3:0]   bank_access;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [3:0]   bank_write;
  logic [7:0]   bank_next [4];
  logic [127:0] bank_rdata [4];
  logic         coef_a_access;
  logic         coef_b_access;
  logic         coef_a_ce;
  logic         coef_b_ce;
  logic         coef_a_we;
  logic         coef_b_we;
  logic [5:0]   coef_a_addr;
  logic [5:0]   coef_b_addr;
  logic         coef_a_write_clk;
  logic         coef_b_write_clk;
  logic [20:0]  coef_a_wdata;
  logic [20:0]  coef_b_wdata;
  logic [20:0]  coef_a_rdata;
  logic [20:0]  coef_b_rdata;

  // History and coefficients
  logic         history_shift;
  logic         history_clk;
  logic [127:0] history [4];
  logic [3:0][5:0][2:0] digits;

  // Antenna sequence
  logic         burst_active;
  logic         burst_sym;
  logic [1:0]   antenna;

  // Products in carry-save form
  logic [3:0][15:0] samples_i;
  logic [3:0][15:0] samples_q;
  logic         partial_valid;
  logic         partial_sym;
  logic [1:0]   partial_ant;
  logic [1:0][28:0] partial_i;
  logic [1:0][28:0] partial_q;

  // Host access
  host_state_t  host_state;
  logic         host_free;
  logic         host_read_issue;
  logic         host_write_issue;
  logic         host_coef_issue;
  logic [1:0]   host_bank;
  logic [1:0]   host_lane;
  logic [7:0]   host_word;
  logic [127:0] host_word_data;
  logic [127:0] host_merged;
  logic [31:0]  host_lane_data;

  // Place the sample at its slot
  assign slot = smp_restart ? 10'd0 : write_slot;
  assign fill_base = smp_restart ? 11'd0 : fill_count;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_slot <= '0;
      fill_count <= '0;
      delay_back <= 10'd3;
      delay_ahead <= 10'd1023;
      delay_phase <= '0;
    end else begin
      if (smp_valid) begin
        write_slot <= slot + 10'd1;
        if (fill_base != 11'd1024) begin
          fill_count <= fill_base + 11'd1;
        end else begin
          fill_count <= fill_base;
        end
      end else if (smp_restart) begin
        write_slot <= '0;
        fill_count <= '0;
      end
      if (smp_valid & rs_apply) begin
        delay_back <= rs_delay[15:6] + 10'd2;
        delay_ahead <= rs_delay[15:6] - 10'd2;
        delay_phase <= rs_delay[5:0];
      end
    end
  end

  // Track the sample through the SRAM access
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage1_valid <= 1'b0;
      stage1_apply <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_apply <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_apply <= 1'b0;
    end else begin
      stage1_valid <= smp_valid;
      stage1_apply <= smp_valid & rs_apply;
      stage2_valid <= stage1_valid & fill_ok;
      stage2_apply <= stage1_apply;
      stage3_valid <= stage2_valid;
      stage3_apply <= stage2_apply;
    end
  end

  always_ff @(posedge clk_core) begin
    stage1_slot <= slot;
    stage1_sym <= rs_symstart & rs_aligned;
    stage2_sym <= stage1_sym;
    stage2_refill <= refill;
    stage2_rotate <= oldest[1:0];
    stage3_sym <= stage2_sym;
    stage3_refill <= stage2_refill;
    stage3_rotate <= stage2_rotate;
  end

  // Find the oldest of the four taps, and four slots later for the banks that wrap to the next word
  assign oldest = stage1_slot - delay_back;
  assign word_ahead = 8'((stage1_slot - delay_ahead) >> 2);
  assign newest_bank = oldest[1:0] + 2'd3;
  assign fill_ok = fill_count > {1'b0, delay_back};

  // Trust the history only after an output of the previous slot at the same delay.
  // The sample written at a slot is never one of the three older taps, because the control applies
  // delay_back from 3 to 1023 only, so a history that follows the slots needs the newest tap alone.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      history_ok <= 1'b0;
    end else if (smp_restart | (smp_valid & rs_apply) | host_write_issue) begin
      history_ok <= 1'b0;
    end else if (stage1_valid) begin
      history_ok <= fill_ok;
    end
  end

  assign refill = ~history_ok;

  // Let the host in only where the datapath leaves the SRAMs alone
  assign host_free = ~smp_valid & ~stage1_valid;

  // Pick the banks of the next access: the written one, the newest tap or all four taps, or the host's
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (smp_valid) begin
        bank_access[b] = slot[1:0] == b[1:0];
      end else if (stage1_valid) begin
        bank_access[b] = fill_ok & (refill | (newest_bank == b[1:0]));
      end else begin
        bank_access[b] = (host_read_issue | host_write_issue) & (host_bank == b[1:0]);
      end
    end
  end

  // Drive the delay SRAMs from registers, and leave the pins of an idle bank alone
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_access;
      for (int b = 0; b < 4; b++) begin
        if (bank_access[b]) begin
          bank_we[b] <= smp_valid | host_write_issue;
        end
      end
    end
  end

  // Pick each bank's next address, and the bank written next, the sample's or the host's
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (smp_valid) begin
        bank_next[b] = slot[9:2];
      end else if (stage1_valid & (b[1:0] < oldest[1:0])) begin
        bank_next[b] = word_ahead;
      end else if (stage1_valid) begin
        bank_next[b] = oldest[9:2];
      end else begin
        bank_next[b] = host_word;
      end
      bank_write[b] = (smp_valid & (slot[1:0] == b[1:0])) | (host_write_issue & (host_bank == b[1:0]));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic         address_clk;
    logic         write_clk;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    // Load the address of an access to this bank only
    dlsync_clock_gate address_gate (
      .clk         (clk_core),
      .enable      (bank_access[b]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_addr <= bank_next[b];
    end

    // Load the write data of a write to this bank only
    dlsync_clock_gate write_gate (
      .clk         (clk_core),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (smp_valid) begin
        bank_wdata <= smp_data;
      end else begin
        bank_wdata <= host_merged;
      end
    end

    dlsync_sram_256x128 delay_sram (
      .clk   (clk_core),
      .test_enable (scan_en),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // Drive the coefficient SRAMs from registers, each with its own pins
  assign coef_a_access = stage1_apply | (host_coef_issue & (hm_res_sel == SEL_COEF_A));
  assign coef_b_access = stage1_apply | (host_coef_issue & (hm_res_sel == SEL_COEF_B));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      coef_a_ce <= 1'b0;
      coef_b_ce <= 1'b0;
      coef_a_we <= 1'b0;
      coef_b_we <= 1'b0;
    end else begin
      coef_a_ce <= coef_a_access;
      coef_b_ce <= coef_b_access;
      if (coef_a_access) begin
        coef_a_we <= ~stage1_apply & hm_res_we;
      end
      if (coef_b_access) begin
        coef_b_we <= ~stage1_apply & hm_res_we;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (coef_a_access) begin
      coef_a_addr <= stage1_apply ? delay_phase : hm_res_addr[5:0];
    end
    if (coef_b_access) begin
      coef_b_addr <= stage1_apply ? delay_phase : hm_res_addr[5:0];
    end
  end

  // Load the write data of a host write to that SRAM only
  dlsync_clock_gate coef_a_write_gate (
    .clk         (clk_core),
    .enable      (host_coef_issue & (hm_res_sel == SEL_COEF_A) & hm_res_we),
    .test_enable (scan_en),
    .gated_clk   (coef_a_write_clk)
  );

  dlsync_clock_gate coef_b_write_gate (
    .clk         (clk_core),
    .enable      (host_coef_issue & (hm_res_sel == SEL_COEF_B) & hm_res_we),
    .test_enable (scan_en),
    .gated_clk   (coef_b_write_clk)
  );

  always_ff @(posedge coef_a_write_clk) begin
    coef_a_wdata <= hm_res_wdata[20:0];
  end

  always_ff @(posedge coef_b_write_clk) begin
    coef_b_wdata <= hm_res_wdata[20:0];
  end

  dlsync_sram_64x21 coef_a_sram (
    .clk   (clk_core),
    .test_enable (scan_en),
    .ce    (coef_a_ce),
    .we    (coef_a_we),
    .addr  (coef_a_addr),
    .wdata (coef_a_wdata),
    .rdata (coef_a_rdata)
  );

  dlsync_sram_64x21 coef_b_sram (
    .clk   (clk_core),
    .test_enable (scan_en),
    .ce    (coef_b_ce),
    .we    (coef_b_we),
    .addr  (coef_b_addr),
    .wdata (coef_b_wdata),
    .rdata (coef_b_rdata)
  );

  // Hold the coefficients of the applied phase as radix-4 Booth digits {negative, double, single}
  function automatic logic [5:0][2:0] booth(input logic [10:0] coefficient);
    logic [12:0] bits;
    bits = {coefficient[10], coefficient, 1'b0};
    for (int k = 0; k < 6; k++) begin
      logic high;
      logic middle;
      logic low;
      high = bits[2*k+2];
      middle = bits[2*k+1];
      low = bits[2*k];
      booth[k][2] = high & ~(middle & low);
      booth[k][1] = (high & ~middle & ~low) | (~high & middle & low);
      booth[k][0] = middle ^ low;
    end
  endfunction

  always_ff @(posedge clk_core) begin
    if (stage3_apply) begin
      digits[0] <= booth({coef_a_rdata[9], coef_a_rdata[9:0]});
      digits[1] <= booth(coef_a_rdata[20:10]);
      digits[2] <= booth(coef_b_rdata[10:0]);
      digits[3] <= booth({coef_b_rdata[20], coef_b_rdata[20:11]});
    end
  end

  // Capture the four taps, newest first, or shift the newest tap in, and rotate the next antenna into the
  // low lane during the burst. The rotation keeps the antenna select out of the product stage.
  // A sample that comes four cycles after the last one shifts in during that burst's last rotation, so the
  // shifted words take that rotation too and every word is back in its captured lanes.
  assign history_shift = stage3_valid | burst_active;

  dlsync_clock_gate history_gate (
    .clk         (clk_core),
    .enable      (history_shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (stage3_valid) begin
      history[0] <= bank_rdata[2'(stage3_rotate + 2'd3)];
    end else begin
      history[0] <= {history[0][31:0], history[0][127:32]};
    end
    for (int j = 1; j < 4; j++) begin
      if (stage3_valid & stage3_refill) begin
        history[j] <= bank_rdata[2'(stage3_rotate + 2'd3 - j[1:0])];
      end else if (stage3_valid & ~burst_active) begin
        history[j] <= history[j-1];
      end else if (stage3_valid) begin
        history[j] <= {history[j-1][31:0], history[j-1][127:32]};
      end else begin
        history[j] <= {history[j][31:0], history[j][127:32]};
      end
    end
  end

  // Step through the antennas
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      burst_active <= 1'b0;
      antenna <= '0;
    end else if (stage3_valid) begin
      burst_active <= 1'b1;
      antenna <= '0;
    end else if (burst_active) begin
      burst_active <= antenna != 2'd3;
      antenna <= antenna + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage3_valid) begin
      burst_sym <= stage3_sym;
    end
  end

  // Form the partial products of the four taps.
  // Each row is kept unsigned with its sign bit inverted, and the constant row takes back 2^16 per row
  // together with the rounding constant 256, so that no row needs a sign extension.
  function automatic logic [ROWS-1:0][28:0] product_rows(input logic [3:0][15:0] samples,
                                                          input logic [3:0][5:0][2:0] taps);
    product_rows = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 6; k++) begin
        logic [16:0] multiple;
        logic [16:0] flipped;
        logic [28:0] row;
        if (taps[j][k][0]) begin
          multiple = {samples[j][15], samples[j]};
        end else if (taps[j][k][1]) begin
          multiple = {samples[j], 1'b0};
        end else begin
          multiple = '0;
        end
        flipped = multiple ^ {17{taps[j][k][2]}};
        row = 29'({~flipped[16], flipped[15:0]}) << (2 * k);
        if (k > 0) begin
          row[2*k-2] = taps[j][k-1][2];
        end
        product_rows[6*j+k] = row;
      end
      product_rows[24+j] = 29'(taps[j][5][2]) << 10;
    end
    product_rows[28] = ROW_OFFSET;
  endfunction

  // Reduce the rows to a sum and a carry word
  function automatic logic [1:0][28:0] compress(input logic [ROWS-1:0][28:0] rows);
    logic [LEVELS:0][ROWS-1:0][28:0] level;
    level = '0;
    level[0] = rows;
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROW_COUNT[l] / 3; g++) begin
        logic [28:0] first;
        logic [28:0] second;
        logic [28:0] third;
        first = level[l][3*g];
        second = level[l][3*g+1];
        third = level[l][3*g+2];
        level[l+1][2*g] = first ^ second ^ third;
        level[l+1][2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int r = 3 * (ROW_COUNT[l] / 3); r < ROW_COUNT[l]; r++) begin
        level[l+1][r-ROW_COUNT[l]/3] = level[l][r];
      end
    end
    return level[LEVELS][1:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      samples_i[j] = history[j][31:16];
      samples_q[j] = history[j][15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    partial_i <= compress(product_rows(samples_i, digits));
    partial_q <= compress(product_rows(samples_q, digits));
    partial_ant <= antenna;
    partial_sym <= burst_sym & (antenna == 2'd0);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= burst_active;
    end
  end

  // Add, scale and saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [1:0][28:0] partial);
    logic [19:0] total;
    total = 20'((partial[0] + partial[1]) >> 9);
    if (total[19:15] == 5'b00000 || total[19:15] == 5'b11111) begin
      return total[15:0];
    end else if (total[19]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  always_ff @(posedge clk_core) begin
    out_i <= saturate(partial_i);
    out_q <= saturate(partial_q);
    out_ant <= partial_ant;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      out_valid <= 1'b0;
      out_sym <= 1'b0;
    end else begin
      out_valid <= partial_valid;
      out_sym <= partial_valid & partial_sym;
    end
  end

  // Serve the host between samples
  assign host_read_issue = (host_state == HOST_ISSUE) & host_free & (hm_res_sel == SEL_DELAY);
  assign host_write_issue = (host_state == HOST_DATA) & host_free & (hm_res_sel == SEL_DELAY) & hm_res_we;
  assign host_coef_issue = (host_state == HOST_ISSUE) & host_free & ((hm_res_sel == SEL_COEF_A) | (hm_res_sel == SEL_COEF_B));

  assign host_bank = hm_res_addr[3:2];
  assign host_lane = hm_res_addr[1:0];
  assign host_word = hm_res_addr[11:4];

  // Merge the lane into the word read back
  always_comb begin
    host_word_data = bank_rdata[host_bank];
    host_lane_data = '0;
    for (int l = 0; l < 4; l++) begin
      if (host_lane == 2'(l)) begin
        host_merged[32*l +: 32] = hm_res_wdata;
        host_lane_data = host_word_data[32*l +: 32];
      end else begin
        host_merged[32*l +: 32] = host_word_data[32*l +: 32];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      host_state <= HOST_IDLE;
      hm_res_done <= 1'b0;
    end else begin
      hm_res_done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (hm_res_req) begin
            host_state <= HOST_ISSUE;
          end
        end
        HOST_ISSUE: begin
          if (hm_res_sel == 2'd3) begin
            hm_res_done <= 1'b1;
            host_state <= HOST_REST;
          end else if (host_coef_issue & hm_res_we) begin
            hm_res_done <= 1'b1;
            host_state <= HOST_REST;
          end else if (host_coef_issue | host_read_issue) begin
            host_state <= HOST_ACCESS;
          end
        end
        HOST_ACCESS: begin
          host_state <= HOST_DATA;
        end
        HOST_DATA: begin
          if (hm_res_sel != SEL_DELAY || ~hm_res_we || host_write_issue) begin
            hm_res_done <= 1'b1;
            host_state <= HOST_REST;
          end else begin
            host_state <= HOST_ISSUE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (host_state == HOST_ISSUE) begin
      hm_res_rdata <= '0;
    end else if (host_state == HOST_DATA) begin
      case (hm_res_sel)
        SEL_COEF_A: hm_res_rdata <= {11'd0, coef_a_rdata};
        SEL_COEF_B: hm_res_rdata <= {11'd0, coef_b_rdata};
        default: hm_res_rdata <= host_lane_data;
      endcase
    end
  end

endmodule

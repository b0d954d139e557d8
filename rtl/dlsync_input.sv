// Input FIFO and rounding

module dlsync_input (
  input  logic         clk_dfe,
  input  logic         rst_dfe,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic [127:0] dfe_data,
  input  logic         dfe_valid,
  input  logic         dfe_slot,
  input  logic         enable,
  input  logic [3:0]   round_shift,
  output logic         smp_valid,
  output logic         smp_slot,
  output logic [127:0] smp_data,
  output logic [15:0]  smp_round,
  output logic         smp_restart
);

  // Reset handshake across the FIFO
  logic       write_request;
  logic       write_ack;
  logic       write_stop;
  logic       write_clear;
  logic       read_hold;
  logic       read_wait;
  logic       read_clear;
  logic       read_hold_dfe;
  logic       write_request_core;
  logic       write_ack_core;
  logic       read_release;

  // Write side
  logic [3:0]   write_count;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [7:0]   entry_clk;
  logic [127:0] entry_data [8];
  logic [7:0]   entry_slot;

  // Read side
  logic [3:0]   write_gray_core;
  logic [3:0]   read_count;
  logic [3:0]   read_next;
  logic [3:0]   read_gray;
  logic [1:0]   read_gap;
  logic         read_now;
  logic         word_clk;
  logic         word_valid;
  logic         word_slot;
  logic [127:0] word_data;
  logic         enable_last;
  logic         discard;
  logic [15:0]  rounded;

  // Bring each side's state to the other. The write side keeps seeing the read side through its own reset,
  // so that the handshake can go on while rst_dfe is still high.
  dlsync_sync read_hold_sync (
    .clk (clk_dfe),
    .rst (1'b0),
    .d   (read_hold),
    .q   (read_hold_dfe)
  );

  dlsync_sync write_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (write_request),
    .q   (write_request_core)
  );

  dlsync_sync write_ack_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (write_ack),
    .q   (write_ack_core)
  );

  // Hold the write side until the read side has been held and released
  always_ff @(posedge clk_dfe) begin
    if (rst_dfe) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      write_request <= write_request & ~read_hold_dfe;
      write_ack <= read_hold_dfe;
    end
  end

  // Stop writing at once, but clear the pointer only while the read side holds its synchronizer in reset.
  // The acknowledge reaches the core within two core cycles, so the pointer clears in the edge that raises it.
  assign write_stop = rst_dfe | write_request | write_ack | read_hold_dfe;
  assign write_clear = write_ack | read_hold_dfe;

  // Advance the write pointer
  assign write_next = write_count + 4'd1;

  always_ff @(posedge clk_dfe) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (dfe_valid & ~write_stop) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Store the sample in the entry that the pointer selects
  for (genvar e = 0; e < 8; e++) begin : gen_entry
    dlsync_clock_gate entry_gate (
      .clk         (clk_dfe),
      .enable      (dfe_valid & ~write_stop & (write_count[2:0] == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] data;
    logic         slot;

    always_ff @(posedge entry_clk[e]) begin
      data <= dfe_data;
      slot <= dfe_slot;
    end

    assign entry_data[e] = data;
    assign entry_slot[e] = slot;
  end

  // Hold the read side until the write side acknowledges
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_hold <= 1'b1;
      read_wait <= 1'b0;
    end else begin
      read_hold <= (read_hold & ~write_ack_core) | (~read_hold & ~read_wait & write_request_core);
      read_wait <= (read_hold | read_wait) & write_ack_core;
    end
  end

  assign read_clear = rst_core | read_hold;
  assign read_release = read_hold & write_ack_core;

  // Bring the write pointer to the core
  dlsync_sync #(
    .WIDTH (4)
  ) write_gray_sync (
    .clk (clk_core),
    .rst (read_clear),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // Read one word at most every four cycles
  assign read_now = (write_gray_core != read_gray) & (read_gap == 2'd0);
  assign read_next = read_count + 4'd1;

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
      read_gap <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_now;
      if (read_now) begin
        read_count <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
        read_gap <= 2'd3;
      end else if (read_gap != 2'd0) begin
        read_gap <= read_gap - 2'd1;
      end
    end
  end

  // Take the word from its entry. This path crosses from clk_dfe, but the entry has been stable
  // since before its pointer entered the synchronizer, two core cycles or more.
  dlsync_clock_gate word_gate (
    .clk         (clk_core),
    .enable      (read_now & ~read_clear),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= entry_data[read_count[2:0]];
    word_slot <= entry_slot[read_count[2:0]];
  end

  // Round each I and Q to two bits.
  // Shifting 2v by ROUND_SHIFT gives u, and (u + 1) >>> 1 equals (v + half) >>> ROUND_SHIFT,
  // so only the low bits of u need an adder.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [16:0] doubled;
      logic signed [16:0] shifted;
      doubled = {word_data[16*i +: 16], 1'b0};
      shifted = doubled >>> round_shift;
      if (shifted > 17'sd2) begin
        rounded[2*i +: 2] = 2'b01;
      end else if (shifted < -17'sd5) begin
        rounded[2*i +: 2] = 2'b10;
      end else begin
        rounded[2*i +: 2] = shifted[2:1] + {1'b0, shifted[0]};
      end
    end
  end

  // Drop samples until the slot marker after a restart
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      enable_last <= 1'b0;
      discard <= 1'b1;
      smp_valid <= 1'b0;
      smp_restart <= 1'b0;
    end else begin
      enable_last <= enable;
      smp_restart <= read_release | (enable & ~enable_last);
      smp_valid <= word_valid & enable & enable_last & (word_slot | ~discard);
      if (read_hold | ~enable | ~enable_last) begin
        discard <= 1'b1;
      end else if (word_valid & word_slot) begin
        discard <= 1'b0;
      end
    end
  end

  // Register the sample for the datapath
  always_ff @(posedge clk_core) begin
    smp_slot <= word_slot;
    smp_round <= rounded;
  end

  assign smp_data = word_data;

endmodule

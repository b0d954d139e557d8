// Window peak and path entry

module dlsync_control_peak (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic [31:0] acc_value,
  input  logic [12:0] acc_pos,
  input  logic        acc_last,
  output logic [31:0] peak_value,
  output logic [11:0] entry_pos,
  output logic [32:0] fraction_num,
  output logic        fraction_neg,
  output logic [35:0] fraction_den,
  output logic [36:0] fraction_den3,
  output logic [43:0] energy_sum
);

  // Difference history
  logic        window_start;
  logic        shift;
  logic        history_clk;
  logic [31:0] value_last;
  logic [32:0] difference;
  logic [32:0] history [17];
  logic [11:0] history_pos;

  // Path entry candidates of the last 16 positions
  logic [15:0] candidate;
  logic [15:0] survivor;
  logic [3:0]  entry_offset;

  // Peak of the windowed energy
  logic        peak_seen;
  logic        peak_better;
  logic        capture;

  // Captured path entry
  logic        captured;
  logic        captured_newest;
  logic [3:0]  capture_offset;
  logic [11:0] capture_pos;
  logic        fetch_load;
  logic        fetch_clk;
  logic        fetch_done;
  logic [32:0] older [16];
  logic [32:0] newer [16];
  logic [32:0] left;
  logic [32:0] center;
  logic [32:0] right;
  logic [33:0] num_up;
  logic [32:0] num_down;
  logic [35:0] den_sum;
  logic [36:0] den_sum3;

  // Right neighbour still to come
  logic        pending;
  logic        pending_clk;
  logic [33:0] pending_base;
  logic [36:0] pending_den;
  logic [36:0] pending_den3;
  logic        consume;
  logic [33:0] late_up;
  logic [32:0] late_down;
  logic [35:0] late_den;
  logic [36:0] late_den3;

  // Fraction operands
  logic        result_load;
  logic        result_clk;

  // Form the first difference
  assign window_start = (acc_pos == 13'h1fff);
  assign shift = acc_valid & ~window_start;
  assign difference = {1'b0, acc_value} - {1'b0, value_last};

  always_ff @(posedge clk_core) begin
    if (acc_valid) begin
      value_last <= acc_value;
      history_pos <= acc_pos[11:0];
    end
  end

  // Shift the differences of the window
  dlsync_clock_gate history_gate (
    .clk         (clk_core),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= difference;
    for (int i = 1; i < 17; i++) begin
      history[i] <= history[i-1];
    end
  end

  // Drop older candidates below the newest difference, so that an equal older one wins
  always_comb begin
    survivor[0] = candidate[0];
    for (int j = 1; j < 16; j++) begin
      survivor[j] = candidate[j] & ~($signed(history[0]) > $signed(history[j]));
    end
  end

  // Take the oldest survivor as the earliest maximum
  always_comb begin
    entry_offset = 4'd0;
    for (int j = 1; j < 16; j++) begin
      if (survivor[j]) begin
        entry_offset = 4'(j);
      end
    end
  end

  // Admit positions from 1 on. The pruning repeats every cycle until the next shift, which is harmless.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      candidate <= '0;
    end else if (acc_valid & window_start) begin
      candidate <= '0;
    end else if (shift) begin
      candidate <= {survivor[14:0], ~acc_pos[12] & (acc_pos != 13'd0)};
    end else begin
      candidate <= survivor;
    end
  end

  // Sum the window
  always_ff @(posedge clk_core) begin
    if (acc_valid) begin
      if (window_start) begin
        energy_sum <= '0;
      end else begin
        energy_sum <= energy_sum + 44'(acc_value);
      end
    end
  end

  // Track the peak over the positions inside the guards
  assign peak_better = ~acc_pos[12] & (acc_pos != 13'd0) & ~acc_last & (~peak_seen | (acc_value > peak_value));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      peak_seen <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= acc_valid & peak_better;
      if (acc_valid & window_start) begin
        peak_seen <= 1'b0;
      end else if (acc_valid & peak_better) begin
        peak_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (acc_valid & peak_better) begin
      peak_value <= acc_value;
    end
  end

  // Pick the path entry when the peak moves
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      captured <= 1'b0;
      captured_newest <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      captured <= capture;
      captured_newest <= capture & (entry_offset == 4'd0);
      fetch_done <= captured & ~captured_newest;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      capture_offset <= entry_offset;
      capture_pos <= history_pos;
    end
  end

  always_ff @(posedge clk_core) begin
    if (captured) begin
      entry_pos <= capture_pos - 12'(capture_offset);
    end
  end

  // Fetch both neighbours of an older entry
  assign fetch_load = captured & ~captured_newest;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      older[i] = history[i+1];
      newer[i] = history[i];
    end
  end

  dlsync_clock_gate fetch_gate (
    .clk         (clk_core),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    left <= older[capture_offset];
    center <= newer[capture_offset];
    right <= newer[capture_offset - 4'd1];
  end

  assign num_up = {right[32], right} - {left[32], left};
  assign num_down = left - right;
  assign den_sum = {center[32], center, 2'b00} - {{2{left[32]}}, left, 1'b0} - {{2{right[32]}}, right, 1'b0};
  assign den_sum3 = {center[32], center, 3'b000} + {{2{center[32]}}, center, 2'b00}
                  - {{2{left[32]}}, left, 2'b00} - {{3{left[32]}}, left, 1'b0}
                  - {{2{right[32]}}, right, 2'b00} - {{3{right[32]}}, right, 1'b0};

  // Prepare the newest entry, whose right neighbour comes with the next position
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= (entry_offset == 4'd0);
    end else if (acc_valid) begin
      pending <= 1'b0;
    end
  end

  dlsync_clock_gate pending_gate (
    .clk         (clk_core),
    .enable      (captured_newest),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_base <= {{2{history[1][32]}}, history[1][31:0]} + {2'b00, value_last};
    pending_den <= {{2{history[0][32]}}, history[0], 2'b00}
                 - {{3{history[1][32]}}, history[1], 1'b0}
                 + {4'b0000, value_last, 1'b0};
  end

  always_ff @(posedge clk_core) begin
    pending_den3 <= pending_den + {pending_den[35:0], 1'b0};
  end

  assign consume = acc_valid & pending & ~window_start;
  assign late_up = {2'b00, acc_value} - pending_base;
  assign late_down = pending_base[32:0] - {1'b0, acc_value};
  assign late_den = pending_den[35:0] - {3'b000, acc_value, 1'b0};
  assign late_den3 = pending_den3 - {4'b0000, acc_value, 1'b0} - {3'b000, acc_value, 2'b00};

  // Load the fraction operands
  assign result_load = consume | fetch_done;

  dlsync_clock_gate result_gate (
    .clk         (clk_core),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (pending) begin
      fraction_num <= late_up[33] ? late_down : late_up[32:0];
      fraction_neg <= late_up[33];
      fraction_den <= late_den;
      fraction_den3 <= late_den3;
    end else begin
      fraction_num <= num_up[33] ? num_down : num_up[32:0];
      fraction_neg <= num_up[33];
      fraction_den <= den_sum;
      fraction_den3 <= den_sum3;
    end
  end

endmodule

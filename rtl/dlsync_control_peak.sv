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
  logic [15:1] beaten;
  logic [15:0] survivor;
  logic [3:0]  entry_offset;

  // Peak of the windowed energy
  logic        peak_seen;
  logic        peak_better;
  logic        peak_moved;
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
  logic [32:0] fetch_left;
  logic [32:0] fetch_center;
  logic [32:0] fetch_right;

  // Right neighbour still to come
  logic        pending;
  logic        consume;
  logic        consumed;

  // Fraction operands
  logic [32:0] left;
  logic [32:0] center;
  logic [32:0] right;
  logic [33:0] num_up;
  logic [32:0] num_down;
  logic [35:0] den_sum;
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

  // Compare the newest difference with the older ones, one cycle behind the shift
  always_ff @(posedge clk_core) begin
    for (int j = 1; j < 16; j++) begin
      beaten[j] <= ($signed(history[0]) > $signed(history[j]));
    end
  end

  // Drop older candidates below the newest difference, so that an equal older one wins
  always_comb begin
    survivor[0] = candidate[0];
    for (int j = 1; j < 16; j++) begin
      survivor[j] = candidate[j] & ~beaten[j];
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

  // Admit positions from 1 on. The comparisons are one cycle late after a shift, and window values come at
  // least four cycles apart, so the candidates are pruned only when the next value shifts in.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      candidate <= '0;
    end else if (acc_valid & window_start) begin
      candidate <= '0;
    end else if (shift) begin
      candidate <= {survivor[14:0], ~acc_pos[12] & (acc_pos != 13'd0)};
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
      peak_moved <= 1'b0;
      capture <= 1'b0;
    end else begin
      peak_moved <= acc_valid & peak_better;
      capture <= peak_moved;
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

  // Pick the path entry two cycles after the peak moves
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
    fetch_left <= older[capture_offset];
    fetch_center <= newer[capture_offset];
    fetch_right <= newer[capture_offset - 4'd1];
  end

  // Wait for the right neighbour of the newest entry, which is in the history one cycle after the next shift
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending <= 1'b0;
      consumed <= 1'b0;
    end else begin
      consumed <= consume;
      if (capture) begin
        pending <= (entry_offset == 4'd0);
      end else if (acc_valid) begin
        pending <= 1'b0;
      end
    end
  end

  assign consume = acc_valid & pending & ~window_start;

  // Form the numerator's magnitude and sign and the denominator
  assign left = consumed ? history[2] : fetch_left;
  assign center = consumed ? history[1] : fetch_center;
  assign right = consumed ? history[0] : fetch_right;
  assign num_up = {right[32], right} - {left[32], left};

  // Write the reverse difference with its own inversion, which keeps synthesis from sharing one slow carry
  // network between both differences
  assign num_down = left + ~right + 33'd1;
  assign den_sum = {center[32], center, 2'b00} - {{2{left[32]}}, left, 1'b0} - {{2{right[32]}}, right, 1'b0};

  // Load the fraction operands
  assign result_load = consumed | fetch_done;

  dlsync_clock_gate result_gate (
    .clk         (clk_core),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fraction_num <= num_up[33] ? num_down : num_up[32:0];
    fraction_neg <= num_up[33];
    fraction_den <= den_sum;
  end

endmodule

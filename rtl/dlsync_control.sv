// Timing controller

module dlsync_control (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_slot,
  input  logic        smp_restart,
  input  logic        enable,
  input  logic [11:0] win_start,
  input  logic [3:0]  win_log2,
  input  logic [2:0]  frames_log2,
  input  logic [3:0]  loss_frames,
  input  logic [7:0]  thresh,
  input  logic [12:0] base,
  input  logic [11:0] sym_len,
  output logic        tag_win,
  output logic [12:0] tag_pos,
  output logic        tag_first,
  output logic        tag_sram,
  output logic        tag_last,
  input  logic        acc_valid,
  input  logic [31:0] acc_value,
  input  logic [12:0] acc_pos,
  input  logic        acc_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        acc_first,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rs_apply,
  output logic [15:0] rs_delay,
  output logic        rs_aligned,
  output logic        rs_symstart,
  output logic [23:0] tim_timing,
  output logic        tim_strobe,
  output logic        tim_lock,
  output logic        status_lock,
  output logic        status_aligned,
  output logic        status_range,
  output logic        status_void,
  output logic        status_unlock,
  output logic [23:0] status_timing,
  output logic [15:0] status_applied
);

  // Controller reset, also while ENABLE is low
  logic        clear;

  // Frames
  logic        sample_marker;
  logic        sample_plain;
  logic        end_guard;
  logic        frame_void;
  logic [15:0] sample_next;
  logic        frame_active;
  logic        frame_track;
  logic        frame_first;
  logic        frame_eval;
  logic [3:0]  frame_count;
  logic [3:0]  start_count;
  logic [3:0]  frames_last;
  logic [11:0] window_last;
  logic [11:0] last_pos;
  logic [11:0] window_offset;
  logic [17:0] pos_next;
  logic        next_win;
  logic        next_last;
  logic [12:0] next_pos;

  // Symbol counter
  logic [13:0] symbol_clear_pos;
  logic        symbol_clear_next;
  logic        symbol_clear_now;
  logic [11:0] symbol_count;
  logic        symbol_wrap;
  logic        symbol_zero;
  logic        symbol_loaded;

  // Window results
  logic [31:0] peak_value;
  logic [11:0] entry_pos;
  logic [32:0] fraction_num;
  logic        fraction_neg;
  logic [35:0] fraction_den;
  logic [43:0] energy_sum;
  logic [5:0]  step;

  // Lock test
  logic [4:0]  lock_shift;
  logic [51:0] peak_scaled;
  logic [43:0] sum_held;
  logic [43:0] sum_select;
  logic [43:0] lock_sum;
  logic [47:0] product_low;
  logic [47:0] product_high;
  logic [51:0] product;
  logic        pass;

  // Evaluation
  logic        eval_pending;
  logic        eval_start;
  logic [5:0]  eval_stage;
  logic        eval_done;
  logic [11:0] window_base;
  logic [11:0] position_high;
  logic [11:0] position_low;
  logic        step_down;
  logic [11:0] new_position;
  logic [5:0]  new_fraction;
  logic        keep_timing;
  logic [11:0] report_position;
  logic [5:0]  report_fraction;
  logic        locked;
  logic        locked_prev;
  logic [3:0]  miss_count;
  logic        miss_limit;
  logic [11:0] use_position;
  logic [5:0]  use_fraction;
  logic [5:0]  sequence_count;
  logic [12:0] offset_raw;
  logic [12:0] offset_limit;

  // Delay for the resampler
  logic        apply_check;
  logic        apply_range;
  logic [19:0] delay_calc;
  logic        delay_fits;
  logic        apply_pending;
  logic [4:0]  apply_count;
  logic        apply_due;
  logic        init_pending;
  logic [15:0] delay_next;
  logic [15:0] delay_applied;
  logic        aligned;

  assign clear = rst_core | ~enable;

  // Classify the sample
  assign sample_marker = smp_valid & smp_slot;
  assign sample_plain = smp_valid & ~smp_slot;
  assign end_guard = sample_plain & next_last;
  assign frame_void = frame_active & (smp_restart | sample_marker);
  assign start_count = (frame_active | smp_restart) ? 4'd0 : frame_count;
  assign frames_last = 4'((5'd1 << frames_log2) - 5'd1);
  assign window_last = 12'((13'd1 << win_log2) - 13'd1);

  // Tag the sample
  assign tag_win = next_win & ~smp_slot;
  assign tag_pos = next_pos;
  assign tag_first = frame_first;
  assign tag_sram = ~frame_track;
  assign tag_last = next_last & ~smp_slot;

  // Count samples from the marker
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sample_next <= '0;
    end else if (sample_marker) begin
      sample_next <= 16'd1;
    end else if (sample_plain & ~&sample_next) begin
      sample_next <= sample_next + 16'd1;
    end
  end

  // Start, end and void frames
  always_ff @(posedge clk_core) begin
    if (clear) begin
      frame_active <= 1'b0;
      frame_track <= 1'b0;
      frame_first <= 1'b1;
      frame_eval <= 1'b0;
      frame_count <= '0;
      eval_pending <= 1'b0;
    end else begin
      if (smp_restart) begin
        frame_active <= 1'b0;
        frame_count <= '0;
      end
      if (sample_marker) begin
        frame_active <= 1'b1;
        frame_track <= locked;
        frame_first <= locked | (start_count == 4'd0);
        frame_eval <= locked | (start_count == frames_last);
        frame_count <= start_count;
      end else if (end_guard) begin
        frame_active <= 1'b0;
        eval_pending <= frame_eval;
        if (~frame_track) begin
          frame_count <= frame_eval ? 4'd0 : frame_count + 4'd1;
        end
      end else if (eval_start) begin
        eval_pending <= 1'b0;
      end
    end
  end

  // Find the next sample's window position
  assign window_base = frame_track ? window_offset : 12'd0;

  always_ff @(posedge clk_core) begin
    pos_next <= {2'b00, sample_next} - {6'b000000, win_start} - {6'b000000, window_base};
    last_pos <= frame_track ? 12'd31 : window_last;
    next_pos <= pos_next[12:0];
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      next_win <= 1'b0;
      next_last <= 1'b0;
    end else begin
      next_win <= frame_active & ($signed(pos_next) >= -18'sd1) & ($signed(pos_next) <= $signed({6'b000000, last_pos}));
      next_last <= frame_active & (pos_next == {6'b000000, last_pos});
    end
  end

  // Count symbols from sample WIN_START + BASE of the frame
  always_ff @(posedge clk_core) begin
    symbol_clear_pos <= {2'b00, win_start} + {1'b0, base};
    symbol_clear_next <= (sample_next == {2'b00, symbol_clear_pos});
    symbol_wrap <= (symbol_count == sym_len - 12'd1);
  end

  assign symbol_clear_now = ~smp_slot & symbol_clear_next;
  assign symbol_zero = symbol_clear_now | symbol_wrap;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      symbol_count <= '0;
      symbol_loaded <= 1'b0;
    end else begin
      if (smp_valid) begin
        symbol_count <= symbol_zero ? 12'd0 : symbol_count + 12'd1;
      end
      if (smp_restart) begin
        symbol_loaded <= 1'b0;
      end else if (smp_valid & symbol_clear_now) begin
        symbol_loaded <= 1'b1;
      end
    end
  end

  assign rs_symstart = smp_valid & symbol_zero & (symbol_loaded | symbol_clear_now) & rs_aligned;

  // Peaks and fraction operands of the window
  dlsync_control_peak peak (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_value     (acc_value),
    .acc_pos       (acc_pos),
    .acc_last      (acc_last),
    .peak_value    (peak_value),
    .entry_pos     (entry_pos),
    .fraction_num  (fraction_num),
    .fraction_neg  (fraction_neg),
    .fraction_den  (fraction_den),
    .energy_sum    (energy_sum)
  );

  dlsync_control_fraction fraction (
    .clk_core      (clk_core),
    .fraction_num  (fraction_num),
    .fraction_den  (fraction_den),
    .step          (step)
  );

  // Compare the scaled peak with the threshold times the window sum
  assign lock_shift = 5'(win_log2) + 5'd4 + (frame_track ? 5'(frames_log2) : 5'd0);
  assign sum_select = frame_track ? sum_held : energy_sum;

  always_ff @(posedge clk_core) begin
    peak_scaled <= {20'd0, peak_value} << lock_shift;
    lock_sum <= sum_select;
    product_low <= lock_sum * thresh[3:0];
    product_high <= lock_sum * thresh[7:4];
    product <= {4'd0, product_low} + {product_high, 4'd0};
    pass <= (peak_scaled > product);
  end

  // Time the evaluation from the end guard's window value
  assign eval_start = acc_valid & acc_last & eval_pending;
  assign eval_done = eval_stage[5];

  always_ff @(posedge clk_core) begin
    if (clear) begin
      eval_stage <= '0;
    end else begin
      eval_stage <= {eval_stage[4:0], eval_start};
    end
  end

  // Turn the quotient into the timing
  always_ff @(posedge clk_core) begin
    position_high <= window_base + entry_pos;
    position_low <= window_base + entry_pos - 12'd1;
    miss_limit <= ({1'b0, miss_count} + 5'd1 >= {1'b0, loss_frames});
  end

  // Step back from the entry for a negative numerator
  assign step_down = fraction_neg & (step != 6'd0);
  assign new_position = step_down ? position_low : position_high;
  assign new_fraction = step_down ? 6'd0 - step : step;
  assign keep_timing = frame_track & ~pass;
  assign report_position = keep_timing ? use_position : new_position;
  assign report_fraction = keep_timing ? use_fraction : new_fraction;

  // Decide lock and report
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tim_timing <= '0;
      tim_strobe <= 1'b0;
      locked <= 1'b0;
      miss_count <= '0;
      sequence_count <= '0;
      apply_check <= 1'b0;
    end else if (~enable) begin
      tim_strobe <= 1'b0;
      locked <= 1'b0;
      miss_count <= '0;
      sequence_count <= '0;
      apply_check <= 1'b0;
    end else begin
      tim_strobe <= eval_done;
      apply_check <= eval_done & pass;
      if (eval_done) begin
        tim_timing <= {report_position, report_fraction, sequence_count};
        if (pass) begin
          locked <= 1'b1;
          miss_count <= '0;
        end else if (frame_track) begin
          miss_count <= miss_count + 4'd1;
          if (miss_limit) begin
            locked <= 1'b0;
            miss_count <= '0;
          end
        end
      end
      if (smp_restart) begin
        sequence_count <= '0;
      end else if (eval_done) begin
        sequence_count <= sequence_count + 6'd1;
      end
    end
  end

  // Keep the timing in use and the window sum of the last search
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      use_position <= '0;
      use_fraction <= '0;
    end else if (eval_done & pass) begin
      use_position <= new_position;
      use_fraction <= new_fraction;
    end
  end

  always_ff @(posedge clk_core) begin
    if (eval_done & ~frame_track) begin
      sum_held <= energy_sum;
    end
  end

  // Place the track window around the timing in use
  assign offset_raw = {1'b0, use_position} - 13'd16;
  assign offset_limit = (13'd1 << win_log2) - 13'd32;

  always_ff @(posedge clk_core) begin
    if (offset_raw[12]) begin
      window_offset <= 12'd0;
    end else if (offset_raw > offset_limit) begin
      window_offset <= offset_limit[11:0];
    end else begin
      window_offset <= offset_raw[11:0];
    end
  end

  // Check the delay range of a passing timing
  always_ff @(posedge clk_core) begin
    delay_calc <= {1'b0, base, 6'd0} - {2'b00, use_position, use_fraction};
    apply_range <= apply_check;
  end

  assign delay_fits = ~delay_calc[19] & (delay_calc >= 20'd64) & (delay_calc <= 20'd65407);

  // Apply the delay at the 16th sample after the end guard
  assign apply_due = apply_pending & (apply_count == 5'd1);
  assign rs_apply = smp_valid & (init_pending | apply_due);
  assign rs_delay = delay_next;
  assign rs_aligned = aligned | (smp_valid & apply_due);

  always_ff @(posedge clk_core) begin
    if (clear) begin
      apply_pending <= 1'b0;
      apply_count <= '0;
      init_pending <= 1'b1;
      delay_next <= 16'd64;
      aligned <= 1'b0;
      status_range <= 1'b0;
    end else begin
      status_range <= apply_range & ~delay_fits;
      if (end_guard) begin
        apply_count <= 5'd16;
      end else if (smp_valid & (apply_count != 5'd0)) begin
        apply_count <= apply_count - 5'd1;
      end
      if (apply_range & delay_fits) begin
        apply_pending <= 1'b1;
        delay_next <= delay_calc[15:0];
      end else if (smp_valid & apply_due) begin
        apply_pending <= 1'b0;
      end
      if (smp_valid) begin
        init_pending <= 1'b0;
      end
      if (eval_done & keep_timing & miss_limit) begin
        aligned <= 1'b0;
      end else if (smp_valid & apply_due) begin
        aligned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      delay_applied <= 16'd64;
    end else if (rs_apply) begin
      delay_applied <= delay_next;
    end
  end

  // Report status
  always_ff @(posedge clk_core) begin
    if (clear) begin
      status_void <= 1'b0;
    end else begin
      status_void <= frame_void;
    end
  end

  // Loss of lock in track: a strobe whose evaluation took the lock away. A fall of locked without a strobe
  // (ENABLE cleared, a core reset) is no event, and tim_strobe is cleared by both, so locked_prev needs no reset.
  always_ff @(posedge clk_core) begin
    locked_prev <= locked;
  end

  assign status_unlock = tim_strobe & locked_prev & ~locked;
  assign tim_lock = locked;
  assign status_lock = locked;
  assign status_aligned = rs_aligned;
  assign status_timing = tim_timing;
  assign status_applied = delay_applied;

endmodule

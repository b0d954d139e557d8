// East output stage

module dlsync_output (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        scan_en,
  input  logic        out_valid,
  input  logic [1:0]  out_ant,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_sym,
  output logic [63:0] fft_data,
  output logic        fft_ant,
  output logic        fft_valid,
  output logic        fft_sym
);

  // Reset crossing
  logic        half_reset_1;
  logic        half_reset_2;
  logic        core_clear;
  logic        core_reset_1;
  logic        half_clear;

  // Half-rate phase
  logic        toggle;
  logic        toggle_seen;
  logic        load_edge;

  // Antenna stream
  logic        started;
  logic        accept;
  logic        sample_start;
  logic        skid_valid;
  logic [1:0]  skid_ant;
  logic [31:0] skid_word;
  logic        skid_sym;
  logic        delay_kept;
  logic        delay_now;
  logic        stream_valid;
  logic [1:0]  stream_ant;
  logic [31:0] stream_word;
  logic        stream_sym;

  // Pairing
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold_word;
  logic        hold_sym;
  logic        pair_load;
  logic        pair_clk;
  logic [63:0] pair_data;
  logic        pair_ant;
  logic        pair_sym;
  logic        pair_valid;

  // Hold the core side in reset until the toggle has been seen twice after a clk_half reset
  always_ff @(posedge clk_core) begin
    half_reset_1 <= rst_half;
    half_reset_2 <= half_reset_1;
  end

  assign core_clear = rst_core | rst_half | half_reset_1 | half_reset_2;

  // Stretch the core reset over a clk_half edge
  always_ff @(posedge clk_core) begin
    core_reset_1 <= rst_core;
  end

  assign half_clear = rst_half | rst_core | core_reset_1;

  // Toggle on every clk_half edge
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Mark the core cycles that end just before a clk_half edge
  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle;
    load_edge <= ~(toggle_seen ^ toggle);
  end

  // Start after reset with antenna 0 of a time sample
  assign sample_start = out_valid & (out_ant == 2'd0);
  assign accept = out_valid & (started | sample_start) & ~core_clear;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      started <= 1'b0;
    end else if (sample_start) begin
      started <= 1'b1;
    end
  end

  // Keep every antenna for one cycle
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    skid_ant <= out_ant;
    skid_word <= {out_i, out_q};
    skid_sym <= out_sym;
  end

  // Delay a time sample that starts on the wrong phase
  assign delay_now = sample_start ? load_edge : delay_kept;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      delay_kept <= 1'b0;
    end else begin
      delay_kept <= delay_now;
    end
  end

  assign stream_valid = delay_now ? skid_valid : accept;
  assign stream_ant = delay_now ? skid_ant : out_ant;
  assign stream_word = delay_now ? skid_word : {out_i, out_q};
  assign stream_sym = delay_now ? skid_sym : out_sym;

  // Hold the even antenna
  assign hold_load = stream_valid & ~stream_ant[0];

  dlsync_clock_gate hold_gate (
    .clk         (clk_core),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= stream_word;
    hold_sym <= stream_sym & ~stream_ant[1];
  end

  // Load the pair on the edge before a clk_half edge
  assign pair_load = load_edge & stream_valid & stream_ant[0];

  dlsync_clock_gate pair_gate (
    .clk         (clk_core),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= {stream_word, hold_word};
    pair_ant <= stream_ant[1];
    pair_sym <= hold_sym & ~stream_ant[1];
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      pair_valid <= 1'b0;
    end else if (load_edge) begin
      pair_valid <= pair_load;
    end
  end

  // Register the east port
  always_ff @(posedge clk_half) begin
    if (half_clear) begin
      fft_valid <= 1'b0;
      fft_sym <= 1'b0;
      fft_ant <= 1'b0;
    end else begin
      fft_valid <= pair_valid;
      fft_sym <= pair_valid & pair_sym;
      if (pair_valid) begin
        fft_ant <= pair_ant;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (pair_valid & ~half_clear) begin
      fft_data <= pair_data;
    end
  end

endmodule

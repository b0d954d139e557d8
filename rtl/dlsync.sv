// Downlink timing synchronizer

module dlsync #(
  parameter int TAPS = 64
) (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         clk_dfe,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_dfe_n,
  input  logic         rst_reg_n,
  input  logic [127:0] dfe_data,
  input  logic         dfe_valid,
  input  logic         dfe_slot,
  output logic [63:0]  fft_data,
  output logic         fft_ant,
  output logic         fft_valid,
  output logic         fft_sym,
  output logic [23:0]  tim_timing,
  output logic         tim_strobe,
  output logic         tim_lock,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         rst_core;
  logic         rst_half;
  logic         rst_dfe;
  logic         rst_reg;

  logic         enable;
  logic [4:0]   preamble;
  logic [3:0]   round_shift;
  logic [11:0]  win_start;
  logic [3:0]   win_log2;
  logic [2:0]   frames_log2;
  logic [3:0]   loss_frames;
  logic [7:0]   thresh;
  logic [12:0]  base;
  logic [11:0]  sym_len;

  logic         status_lock;
  logic         status_aligned;
  logic         status_range;
  logic         status_void;
  logic         status_unlock;
  logic [23:0]  status_timing;
  logic [15:0]  status_applied;

  logic         hm_pre_req;
  logic         hm_pre_we;
  logic [11:0]  hm_pre_addr;
  logic [31:0]  hm_pre_wdata;
  logic         hm_pre_done;
  logic [31:0]  hm_pre_rdata;
  logic         hm_ene_req;
  logic         hm_ene_we;
  logic [11:0]  hm_ene_addr;
  logic [31:0]  hm_ene_wdata;
  logic         hm_ene_done;
  logic [31:0]  hm_ene_rdata;
  logic         hm_res_req;
  logic         hm_res_we;
  logic [1:0]   hm_res_sel;
  logic [11:0]  hm_res_addr;
  logic [31:0]  hm_res_wdata;
  logic         hm_res_done;
  logic [31:0]  hm_res_rdata;

  logic         smp_valid;
  logic         smp_slot;
  logic [127:0] smp_data;
  logic [15:0]  smp_round;
  logic         smp_restart;

  logic         tag_win;
  logic [12:0]  tag_pos;
  logic         tag_first;
  logic         tag_sram;
  logic         tag_last;

  logic         rs_apply;
  logic [15:0]  rs_delay;
  logic         rs_aligned;
  logic         rs_symstart;

  logic         corr_valid;
  logic [1:0]   corr_ant;
  logic [12:0]  corr_i;
  logic [12:0]  corr_q;
  logic         corr_tag_win;
  logic [12:0]  corr_tag_pos;
  logic         corr_tag_first;
  logic         corr_tag_sram;
  logic         corr_tag_last;

  logic         acc_valid;
  logic [31:0]  acc_value;
  logic [12:0]  acc_pos;
  logic         acc_last;
  logic         acc_first;

  logic         out_valid;
  logic [1:0]   out_ant;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         out_sym;

  // Synchronize the resets
  dlsync_reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (scan_mode),
    .rst       (rst_core)
  );

  dlsync_reset_sync half_reset (
    .clk       (clk_half),
    .rst_n     (rst_half_n),
    .test_mode (scan_mode),
    .rst       (rst_half)
  );

  dlsync_reset_sync dfe_reset (
    .clk       (clk_dfe),
    .rst_n     (rst_dfe_n),
    .test_mode (scan_mode),
    .rst       (rst_dfe)
  );

  dlsync_reset_sync reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (scan_mode),
    .rst       (rst_reg)
  );

  // Serve the register port
  dlsync_registers registers (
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
    .enable         (enable),
    .preamble       (preamble),
    .round_shift    (round_shift),
    .win_start      (win_start),
    .win_log2       (win_log2),
    .frames_log2    (frames_log2),
    .loss_frames    (loss_frames),
    .thresh         (thresh),
    .base           (base),
    .sym_len        (sym_len),
    .status_lock    (status_lock),
    .status_aligned (status_aligned),
    .status_range   (status_range),
    .status_void    (status_void),
    .status_unlock  (status_unlock),
    .status_timing  (status_timing),
    .status_applied (status_applied),
    .hm_pre_req     (hm_pre_req),
    .hm_pre_we      (hm_pre_we),
    .hm_pre_addr    (hm_pre_addr),
    .hm_pre_wdata   (hm_pre_wdata),
    .hm_pre_done    (hm_pre_done),
    .hm_pre_rdata   (hm_pre_rdata),
    .hm_ene_req     (hm_ene_req),
    .hm_ene_we      (hm_ene_we),
    .hm_ene_addr    (hm_ene_addr),
    .hm_ene_wdata   (hm_ene_wdata),
    .hm_ene_done    (hm_ene_done),
    .hm_ene_rdata   (hm_ene_rdata),
    .hm_res_req     (hm_res_req),
    .hm_res_we      (hm_res_we),
    .hm_res_sel     (hm_res_sel),
    .hm_res_addr    (hm_res_addr),
    .hm_res_wdata   (hm_res_wdata),
    .hm_res_done    (hm_res_done),
    .hm_res_rdata   (hm_res_rdata)
  );

  // Take in the west stream
  dlsync_input input_stage (
    .clk_dfe     (clk_dfe),
    .rst_dfe     (rst_dfe),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
    .dfe_data    (dfe_data),
    .dfe_valid   (dfe_valid),
    .dfe_slot    (dfe_slot),
    .enable      (enable),
    .round_shift (round_shift),
    .smp_valid   (smp_valid),
    .smp_slot    (smp_slot),
    .smp_data    (smp_data),
    .smp_round   (smp_round),
    .smp_restart (smp_restart)
  );

  // Correlate against the preamble
  dlsync_correlator #(
    .TAPS (TAPS)
  ) correlator (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_slot       (smp_slot),
    .smp_round      (smp_round),
    .smp_restart    (smp_restart),
    .tag_win        (tag_win),
    .tag_pos        (tag_pos),
    .tag_first      (tag_first),
    .tag_sram       (tag_sram),
    .tag_last       (tag_last),
    .preamble       (preamble),
    .hm_pre_req     (hm_pre_req),
    .hm_pre_we      (hm_pre_we),
    .hm_pre_addr    (hm_pre_addr),
    .hm_pre_wdata   (hm_pre_wdata),
    .hm_pre_done    (hm_pre_done),
    .hm_pre_rdata   (hm_pre_rdata),
    .corr_valid     (corr_valid),
    .corr_ant       (corr_ant),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_tag_win   (corr_tag_win),
    .corr_tag_pos   (corr_tag_pos),
    .corr_tag_first (corr_tag_first),
    .corr_tag_sram  (corr_tag_sram),
    .corr_tag_last  (corr_tag_last)
  );

  // Sum the energy window
  dlsync_energy energy_window (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .smp_restart    (smp_restart),
    .corr_valid     (corr_valid),
    .corr_ant       (corr_ant),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_tag_win   (corr_tag_win),
    .corr_tag_pos   (corr_tag_pos),
    .corr_tag_first (corr_tag_first),
    .corr_tag_sram  (corr_tag_sram),
    .corr_tag_last  (corr_tag_last),
    .hm_ene_req     (hm_ene_req),
    .hm_ene_we      (hm_ene_we),
    .hm_ene_addr    (hm_ene_addr),
    .hm_ene_wdata   (hm_ene_wdata),
    .hm_ene_done    (hm_ene_done),
    .hm_ene_rdata   (hm_ene_rdata),
    .acc_valid      (acc_valid),
    .acc_value      (acc_value),
    .acc_pos        (acc_pos),
    .acc_last       (acc_last),
    .acc_first      (acc_first)
  );

  // Find the frame timing
  dlsync_control control (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_slot       (smp_slot),
    .smp_restart    (smp_restart),
    .enable         (enable),
    .win_start      (win_start),
    .win_log2       (win_log2),
    .frames_log2    (frames_log2),
    .loss_frames    (loss_frames),
    .thresh         (thresh),
    .base           (base),
    .sym_len        (sym_len),
    .tag_win        (tag_win),
    .tag_pos        (tag_pos),
    .tag_first      (tag_first),
    .tag_sram       (tag_sram),
    .tag_last       (tag_last),
    .acc_valid      (acc_valid),
    .acc_value      (acc_value),
    .acc_pos        (acc_pos),
    .acc_last       (acc_last),
    .acc_first      (acc_first),
    .rs_apply       (rs_apply),
    .rs_delay       (rs_delay),
    .rs_aligned     (rs_aligned),
    .rs_symstart    (rs_symstart),
    .tim_timing     (tim_timing),
    .tim_strobe     (tim_strobe),
    .tim_lock       (tim_lock),
    .status_lock    (status_lock),
    .status_aligned (status_aligned),
    .status_range   (status_range),
    .status_void    (status_void),
    .status_unlock  (status_unlock),
    .status_timing  (status_timing),
    .status_applied (status_applied)
  );

  // Resample the stream
  dlsync_resampler resampler (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_restart  (smp_restart),
    .rs_apply     (rs_apply),
    .rs_delay     (rs_delay),
    .rs_aligned   (rs_aligned),
    .rs_symstart  (rs_symstart),
    .hm_res_req   (hm_res_req),
    .hm_res_we    (hm_res_we),
    .hm_res_sel   (hm_res_sel),
    .hm_res_addr  (hm_res_addr),
    .hm_res_wdata (hm_res_wdata),
    .hm_res_done  (hm_res_done),
    .hm_res_rdata (hm_res_rdata),
    .out_valid    (out_valid),
    .out_ant      (out_ant),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_sym      (out_sym)
  );

  // Drive the east port
  dlsync_output output_stage (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .clk_half  (clk_half),
    .rst_half  (rst_half),
    .scan_en   (scan_en),
    .out_valid (out_valid),
    .out_ant   (out_ant),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_sym   (out_sym),
    .fft_data  (fft_data),
    .fft_ant   (fft_ant),
    .fft_valid (fft_valid),
    .fft_sym   (fft_sym)
  );

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

endmodule

// Register block

module dlsync_registers (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        enable,
  output logic [4:0]  preamble,
  output logic [3:0]  round_shift,
  output logic [11:0] win_start,
  output logic [3:0]  win_log2,
  output logic [2:0]  frames_log2,
  output logic [3:0]  loss_frames,
  output logic [7:0]  thresh,
  output logic [12:0] base,
  output logic [11:0] sym_len,

  input  logic        status_lock,
  input  logic        status_aligned,
  input  logic        status_range,
  input  logic        status_void,
  input  logic        status_unlock,
  input  logic [23:0] status_timing,
  input  logic [15:0] status_applied,

  output logic        hm_pre_req,
  output logic        hm_pre_we,
  output logic [11:0] hm_pre_addr,
  output logic [31:0] hm_pre_wdata,
  input  logic        hm_pre_done,
  input  logic [31:0] hm_pre_rdata,

  output logic        hm_ene_req,
  output logic        hm_ene_we,
  output logic [11:0] hm_ene_addr,
  output logic [31:0] hm_ene_wdata,
  input  logic        hm_ene_done,
  input  logic [31:0] hm_ene_rdata,

  output logic        hm_res_req,
  output logic        hm_res_we,
  output logic [1:0]  hm_res_sel,
  output logic [11:0] hm_res_addr,
  output logic [31:0] hm_res_wdata,
  input  logic        hm_res_done,
  input  logic [31:0] hm_res_rdata
);

  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        port_reset_req;
  logic        port_reset_ack;
  logic        core_reset_req;
  logic        core_reset_ack;

  // Port side on clk_reg
  dlsync_registers_port port (
    .clk_reg        (clk_reg),
    .rst_reg        (rst_reg),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_done     (cross_done),
    .cross_rdata    (cross_rdata),
    .port_reset_req (port_reset_req),
    .port_reset_ack (port_reset_ack),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack)
  );

  // Register map on clk_core
  dlsync_registers_core core (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_done     (cross_done),
    .cross_rdata    (cross_rdata),
    .port_reset_req (port_reset_req),
    .port_reset_ack (port_reset_ack),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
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

endmodule

// Register map and host memory access

module dlsync_registers_core (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_done,
  output logic [31:0] cross_rdata,

  input  logic        port_reset_req,
  input  logic        port_reset_ack,
  output logic        core_reset_req,
  output logic        core_reset_ack,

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

  localparam logic [31:0] ID_VALUE = 32'h444C_5307;

  logic        port_reset_req_sync;
  logic        port_reset_ack_sync;
  logic        hold;
  logic        request;
  logic        idle;
  logic        exec;
  logic        busy;
  logic        orphan;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  logic        range_flag;
  logic        host_error;
  logic        void_flag;
  logic        unlock_flag;
  logic [11:0] mem_index;
  logic        mem_memory;

  logic        select_ctrl;
  logic        select_input;
  logic        select_window;
  logic        select_search;
  logic        select_delay;
  logic        select_symbol;
  logic        select_status;
  logic        select_mem_sel;
  logic        select_mem_data;
  logic        select_coef;
  logic        select_preamble;
  logic        write;
  logic        reject;
  logic        to_pre;
  logic        to_ene;
  logic        to_res;
  logic [13:0] memory_addr;
  logic [31:0] register_rdata;
  logic        memory_done;
  logic [31:0] memory_rdata;
  logic [13:0] host_addr;

  // Synchronize the port's reset handshake
  dlsync_sync port_reset_req_synchronizer (
    .clk (clk_core),
    .rst (1'b0),
    .d   (port_reset_req),
    .q   (port_reset_req_sync)
  );

  dlsync_sync port_reset_ack_synchronizer (
    .clk (clk_core),
    .rst (1'b0),
    .d   (port_reset_ack),
    .q   (port_reset_ack_sync)
  );

  // Keep the own reset request up until the port has seen it
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_reset_req <= 1'b1;
    end else if (port_reset_ack_sync) begin
      core_reset_req <= 1'b0;
    end
  end

  assign core_reset_ack = port_reset_req_sync;

  // Hold the handshake while either side is in reset
  assign hold = rst_core | core_reset_req | port_reset_req_sync | port_reset_ack_sync;

  // Synchronize the request level
  dlsync_sync request_synchronizer (
    .clk (clk_core),
    .rst (hold),
    .d   (cross_req),
    .q   (request)
  );

  assign idle = ~exec & ~busy & ~cross_done;

  // Capture the request once the synchronized level is seen.
  // The port side holds these fields from before the request rises, so they need no synchronizer.
  always_ff @(posedge clk_core) begin
    if (idle & request & ~hold) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // Decode the address
  assign select_ctrl = access_addr == 12'h001;
  assign select_input = access_addr == 12'h002;
  assign select_window = access_addr == 12'h003;
  assign select_search = access_addr == 12'h004;
  assign select_delay = access_addr == 12'h005;
  assign select_symbol = access_addr == 12'h006;
  assign select_status = access_addr == 12'h008;
  assign select_mem_sel = access_addr == 12'h010;
  assign select_mem_data = access_addr == 12'h011;
  assign select_coef = access_addr[11:7] == 5'b00010;
  assign select_preamble = access_addr[11:9] == 3'b001;

  assign write = exec & access_we;

  // Refuse writes to the energy and delay SRAMs while the stream runs
  assign reject = select_mem_data & access_we & enable;
  assign to_pre = select_preamble;
  assign to_ene = select_mem_data & ~mem_memory & ~reject;
  assign to_res = (select_mem_data & mem_memory & ~reject) | select_coef;

  // Form the unit address
  always_comb begin
    if (select_preamble) begin
      memory_addr = {5'b0, access_addr[8:0]};
    end else if (select_coef) begin
      memory_addr = {access_addr[6], ~access_addr[6], 6'b0, access_addr[5:0]};
    end else begin
      memory_addr = {2'b0, mem_index};
    end
  end

  // Step through an access
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      exec <= 1'b0;
      busy <= 1'b0;
      orphan <= 1'b0;
      cross_done <= 1'b0;
    end else begin
      exec <= idle & request & ~hold;
      if (exec & (to_pre | to_ene | to_res)) begin
        busy <= 1'b1;
      end else if (memory_done) begin
        busy <= 1'b0;
      end
      if (exec) begin
        orphan <= hold;
      end else if (busy & ~memory_done) begin
        orphan <= orphan | hold;
      end else begin
        orphan <= 1'b0;
      end
      if (hold) begin
        cross_done <= 1'b0;
      end else if (exec & ~(to_pre | to_ene | to_res)) begin
        cross_done <= 1'b1;
      end else if (busy & memory_done) begin
        cross_done <= ~orphan;
      end else if (~request) begin
        cross_done <= 1'b0;
      end
    end
  end

  // Start a host memory access
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hm_pre_req <= 1'b0;
      hm_ene_req <= 1'b0;
      hm_res_req <= 1'b0;
    end else begin
      if (exec & to_pre) begin
        hm_pre_req <= 1'b1;
      end else if (hm_pre_done) begin
        hm_pre_req <= 1'b0;
      end
      if (exec & to_ene) begin
        hm_ene_req <= 1'b1;
      end else if (hm_ene_done) begin
        hm_ene_req <= 1'b0;
      end
      if (exec & to_res) begin
        hm_res_req <= 1'b1;
      end else if (hm_res_done) begin
        hm_res_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (exec) begin
      host_addr <= memory_addr;
    end
  end

  // Share one address and data bus between the units
  assign hm_pre_we = access_we;
  assign hm_pre_addr = host_addr[11:0];
  assign hm_pre_wdata = access_wdata;
  assign hm_ene_we = access_we;
  assign hm_ene_addr = host_addr[11:0];
  assign hm_ene_wdata = access_wdata;
  assign hm_res_we = access_we;
  assign hm_res_sel = host_addr[13:12];
  assign hm_res_addr = host_addr[11:0];
  assign hm_res_wdata = access_wdata;

  assign memory_done = (hm_pre_req & hm_pre_done) | (hm_ene_req & hm_ene_done) | (hm_res_req & hm_res_done);

  // Select the returned word
  always_comb begin
    if (hm_pre_req) begin
      memory_rdata = hm_pre_rdata;
    end else if (hm_ene_req) begin
      memory_rdata = hm_ene_rdata;
    end else begin
      memory_rdata = hm_res_rdata;
    end
  end

  // Write the control registers
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      enable <= 1'b0;
      preamble <= '0;
      round_shift <= '0;
      win_start <= 12'd64;
      win_log2 <= 4'd12;
      frames_log2 <= '0;
      loss_frames <= 4'd4;
      thresh <= 8'd64;
      base <= '0;
      sym_len <= 12'd2048;
      mem_index <= '0;
      mem_memory <= 1'b0;
    end else if (write) begin
      if (select_ctrl) begin
        enable <= access_wdata[0];
        preamble <= access_wdata[12:8];
      end
      if (select_input) begin
        round_shift <= access_wdata[3:0];
      end
      if (select_window) begin
        win_start <= access_wdata[11:0];
        win_log2 <= access_wdata[19:16];
      end
      if (select_search) begin
        frames_log2 <= access_wdata[2:0];
        loss_frames <= access_wdata[11:8];
        thresh <= access_wdata[23:16];
      end
      if (select_delay) begin
        base <= access_wdata[12:0];
      end
      if (select_symbol) begin
        sym_len <= access_wdata[11:0];
      end
      if (select_mem_sel) begin
        mem_index <= access_wdata[11:0];
        mem_memory <= access_wdata[12];
      end
    end
  end

  // Keep the sticky status bits, a new event winning over a clear
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      range_flag <= 1'b0;
      host_error <= 1'b0;
      void_flag <= 1'b0;
      unlock_flag <= 1'b0;
    end else begin
      range_flag <= status_range | (range_flag & ~(write & select_status & access_wdata[8]));
      host_error <= (write & reject) | (host_error & ~(write & select_status & access_wdata[9]));
      void_flag <= status_void | (void_flag & ~(write & select_status & access_wdata[10]));
      unlock_flag <= status_unlock | (unlock_flag & ~(write & select_status & access_wdata[11]));
    end
  end

  // Read the registers
  always_comb begin
    case (access_addr)
      12'h000: register_rdata = ID_VALUE;
      12'h001: register_rdata = {19'b0, preamble, 7'b0, enable};
      12'h002: register_rdata = {28'b0, round_shift};
      12'h003: register_rdata = {12'b0, win_log2, 4'b0, win_start};
      12'h004: register_rdata = {8'b0, thresh, 4'b0, loss_frames, 5'b0, frames_log2};
      12'h005: register_rdata = {19'b0, base};
      12'h006: register_rdata = {20'b0, sym_len};
      12'h008: register_rdata = {20'b0, unlock_flag, void_flag, host_error, range_flag, 6'b0, status_aligned, status_lock};
      12'h009: register_rdata = {8'b0, status_timing};
      12'h00A: register_rdata = {16'b0, status_applied};
      12'h010: register_rdata = {19'b0, mem_memory, mem_index};
      default: register_rdata = '0;
    endcase
  end

  // Hold the read data for the port
  always_ff @(posedge clk_core) begin
    if (exec & ~access_we) begin
      cross_rdata <= register_rdata;
    end else if (busy & memory_done & ~access_we) begin
      cross_rdata <= memory_rdata;
    end
  end

endmodule

// Register port handshake

module dlsync_registers_port (
  input  logic        clk_reg,
  input  logic        rst_reg,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata,

  output logic        port_reset_req,
  output logic        port_reset_ack,
  input  logic        core_reset_req,
  input  logic        core_reset_ack
);

  logic        in_req;
  logic        in_we;
  logic [11:0] in_addr;
  logic [31:0] in_wdata;
  logic        core_reset_req_sync;
  logic        core_reset_ack_sync;
  logic        hold;
  logic        done;
  logic        start;
  logic        finish;
  logic        dropped;
  logic        answer;

  // Register the port inputs
  always_ff @(posedge clk_reg) begin
    in_req <= reg_req;
    in_we <= reg_we;
    in_addr <= reg_addr;
    in_wdata <= reg_wdata;
  end

  // Synchronize the core's reset handshake
  dlsync_sync core_reset_req_synchronizer (
    .clk (clk_reg),
    .rst (1'b0),
    .d   (core_reset_req),
    .q   (core_reset_req_sync)
  );

  dlsync_sync core_reset_ack_synchronizer (
    .clk (clk_reg),
    .rst (1'b0),
    .d   (core_reset_ack),
    .q   (core_reset_ack_sync)
  );

  // Keep the own reset request up until the core has seen it
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      port_reset_req <= 1'b1;
    end else if (core_reset_ack_sync) begin
      port_reset_req <= 1'b0;
    end
  end

  assign port_reset_ack = core_reset_req_sync;

  // Hold the handshake while either side is in reset
  assign hold = rst_reg | port_reset_req | core_reset_req_sync | core_reset_ack_sync;

  // Synchronize the completion level
  dlsync_sync done_synchronizer (
    .clk (clk_reg),
    .rst (hold),
    .d   (cross_done),
    .q   (done)
  );

  // Start only once the previous access's completion level is down, since an access finished without an
  // acknowledge leaves reg_ack low while that level falls. A request that is already lowered is not started.
  assign start = ~hold & ~cross_req & ~reg_ack & ~done & in_req & reg_req;
  assign finish = ~hold & cross_req & done;

  // Note a request that fell while its access was in flight. Outside a reset the host keeps reg_req high until
  // reg_ack rises; after a reset ends, the request that is started again may be one whose acknowledge the host
  // saw before the reset, and the host may lower it at any time.
  always_ff @(posedge clk_reg) begin
    if (hold | start) begin
      dropped <= 1'b0;
    end else if (cross_req & ~in_req) begin
      dropped <= 1'b1;
    end
  end

  // Acknowledge only a request that has stayed high since its access started, up to the edge of the
  // acknowledge itself, so reg_req is taken here as well as through in_req. An access whose request fell is
  // finished without an acknowledge and without read data.
  assign answer = finish & reg_req & in_req & ~dropped;

  // Raise the request and hold its contents
  always_ff @(posedge clk_reg) begin
    if (hold) begin
      cross_req <= 1'b0;
    end else if (start) begin
      cross_req <= 1'b1;
    end else if (finish) begin
      cross_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      cross_we <= in_we;
      cross_addr <= in_addr;
      cross_wdata <= in_wdata;
    end
  end

  // Acknowledge the access, and drop it once both handshakes are back to idle. A reset of either side drops it
  // as well, so that a request still high when the reset ends starts again.
  always_ff @(posedge clk_reg) begin
    if (hold) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (~in_req & ~done) begin
      reg_ack <= 1'b0;
    end
  end

  // Return the read data, which the core holds while its done level is up
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_rdata <= '0;
    end else if (answer & ~cross_we) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule

// Fraction divider

module dlsync_control_fraction (
  input  logic        clk_core,
  input  logic [32:0] fraction_num,
  input  logic [35:0] fraction_den,
  output logic [5:0]  step
);

  // Operands only matter while 2 |num| < den, so den is then positive and below 2^35
  logic [34:0] den;
  logic [39:0] remainder0;
  // verilator lint_off UNUSEDSIGNAL
  logic [40:0] try1;
  logic [39:0] remainder1;
  logic [36:0] den3;
  logic        digit1;
  logic        saturate;
  logic        zero;
  logic [40:0] try2_1;
  logic [40:0] try2_2;
  logic [40:0] try2_3;
  logic [37:0] remainder2;
  logic [2:0]  digit2;
  logic [38:0] try3_1;
  logic [38:0] try3_2;
  logic [38:0] try3_3;
  logic [35:0] remainder3;
  logic [4:0]  digit3;
  logic [36:0] try4;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  half_up;

  assign den = fraction_den[34:0];
  assign remainder0 = {fraction_num, 7'b0000000};

  // Divide 128 |num| by den, one quotient bit in the first and last stage and two in between
  assign try1 = {1'b0, remainder0} - {1'b0, den, 5'b00000};

  always_ff @(posedge clk_core) begin
    den3 <= {2'b00, den} + {1'b0, den, 1'b0};
    saturate <= ~($signed({2'b00, fraction_num, 1'b0}) < $signed(fraction_den));
    zero <= (fraction_num == 33'd0);
    digit1 <= ~try1[40];
    remainder1 <= try1[40] ? remainder0 : try1[39:0];
  end

  assign try2_1 = {1'b0, remainder1} - {3'b000, den, 3'b000};
  assign try2_2 = {1'b0, remainder1} - {2'b00, den, 4'b0000};
  assign try2_3 = {1'b0, remainder1} - {1'b0, den3, 3'b000};

  always_ff @(posedge clk_core) begin
    if (~try2_3[40]) begin
      digit2 <= {digit1, 2'd3};
      remainder2 <= try2_3[37:0];
    end else if (~try2_2[40]) begin
      digit2 <= {digit1, 2'd2};
      remainder2 <= try2_2[37:0];
    end else if (~try2_1[40]) begin
      digit2 <= {digit1, 2'd1};
      remainder2 <= try2_1[37:0];
    end else begin
      digit2 <= {digit1, 2'd0};
      remainder2 <= remainder1[37:0];
    end
  end

  assign try3_1 = {1'b0, remainder2} - {3'b000, den, 1'b0};
  assign try3_2 = {1'b0, remainder2} - {2'b00, den, 2'b00};
  assign try3_3 = {1'b0, remainder2} - {1'b0, den3, 1'b0};

  always_ff @(posedge clk_core) begin
    if (~try3_3[38]) begin
      digit3 <= {digit2, 2'd3};
      remainder3 <= try3_3[35:0];
    end else if (~try3_2[38]) begin
      digit3 <= {digit2, 2'd2};
      remainder3 <= try3_2[35:0];
    end else if (~try3_1[38]) begin
      digit3 <= {digit2, 2'd1};
      remainder3 <= try3_1[35:0];
    end else begin
      digit3 <= {digit2, 2'd0};
      remainder3 <= remainder2[35:0];
    end
  end

  // Round with the last bit: floor((128 |num| + den) / (2 den)) equals (floor(128 |num| / den) + 1) >> 1
  assign try4 = {1'b0, remainder3} - {2'b00, den};
  assign half_up = {1'b0, digit3} + 6'd1;

  always_ff @(posedge clk_core) begin
    if (zero) begin
      step <= 6'd0;
    end else if (saturate) begin
      step <= 6'd32;
    end else if (~try4[36]) begin
      step <= half_up;
    end else begin
      step <= {1'b0, digit3};
    end
  end

endmodule

// Fraction divider

module dlsync_control_fraction (
  input  logic        clk_core,
  input  logic [32:0] fraction_num,
  input  logic [35:0] fraction_den,
  input  logic [36:0] fraction_den3,
  output logic [5:0]  quotient,
  output logic        saturate,
  output logic        zero
);

  // Operands only matter while 2 |num| < den, so den is then positive and below 2^35
  logic [34:0] den;
  logic [39:0] remainder0;
  // verilator lint_off UNUSEDSIGNAL
  logic [41:0] try1_1;
  logic [41:0] try1_2;
  logic [41:0] try1_3;
  logic [38:0] remainder1;
  logic [1:0]  digit1;
  logic        saturate1;
  logic        zero1;
  logic [39:0] try2_1;
  logic [39:0] try2_2;
  logic [39:0] try2_3;
  logic [36:0] remainder2;
  logic [3:0]  digit2;
  logic        saturate2;
  logic        zero2;
  logic [37:0] try3_1;
  logic [37:0] try3_2;
  logic [37:0] try3_3;
  // verilator lint_on UNUSEDSIGNAL

  assign den = fraction_den[34:0];
  assign remainder0 = {fraction_num, 7'b0000000};

  // Divide 128 |num| by den, two quotient bits per stage
  assign try1_1 = {2'b00, remainder0} - {3'b000, den, 4'b0000};
  assign try1_2 = {2'b00, remainder0} - {2'b00, den, 5'b00000};
  assign try1_3 = {2'b00, remainder0} - {1'b0, fraction_den3, 4'b0000};

  always_ff @(posedge clk_core) begin
    saturate1 <= ~($signed({2'b00, fraction_num, 1'b0}) < $signed(fraction_den));
    zero1 <= (fraction_num == 33'd0);
    if (~try1_3[41]) begin
      digit1 <= 2'd3;
      remainder1 <= try1_3[38:0];
    end else if (~try1_2[41]) begin
      digit1 <= 2'd2;
      remainder1 <= try1_2[38:0];
    end else if (~try1_1[41]) begin
      digit1 <= 2'd1;
      remainder1 <= try1_1[38:0];
    end else begin
      digit1 <= 2'd0;
      remainder1 <= remainder0[38:0];
    end
  end

  assign try2_1 = {1'b0, remainder1} - {3'b000, den, 2'b00};
  assign try2_2 = {1'b0, remainder1} - {2'b00, den, 3'b000};
  assign try2_3 = {1'b0, remainder1} - {1'b0, fraction_den3, 2'b00};

  always_ff @(posedge clk_core) begin
    saturate2 <= saturate1;
    zero2 <= zero1;
    if (~try2_3[39]) begin
      digit2 <= {digit1, 2'd3};
      remainder2 <= try2_3[36:0];
    end else if (~try2_2[39]) begin
      digit2 <= {digit1, 2'd2};
      remainder2 <= try2_2[36:0];
    end else if (~try2_1[39]) begin
      digit2 <= {digit1, 2'd1};
      remainder2 <= try2_1[36:0];
    end else begin
      digit2 <= {digit1, 2'd0};
      remainder2 <= remainder1[36:0];
    end
  end

  assign try3_1 = {1'b0, remainder2} - {3'b000, den};
  assign try3_2 = {1'b0, remainder2} - {2'b00, den, 1'b0};
  assign try3_3 = {1'b0, remainder2} - {1'b0, fraction_den3};

  always_ff @(posedge clk_core) begin
    saturate <= saturate2;
    zero <= zero2;
    if (~try3_3[37]) begin
      quotient <= {digit2, 2'd3};
    end else if (~try3_2[37]) begin
      quotient <= {digit2, 2'd2};
    end else if (~try3_1[37]) begin
      quotient <= {digit2, 2'd1};
    end else begin
      quotient <= {digit2, 2'd0};
    end
  end

endmodule

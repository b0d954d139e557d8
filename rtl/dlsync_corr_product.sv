// Sample and tap product

module dlsync_corr_product #(
  parameter bit NEGATE = 1'b0
) (
  input  logic       one,
  input  logic       minus,
  input  logic       two,
  input  logic [3:0] tap,
  output logic [3:0] value,
  output logic       sign_n,
  output logic       negative
);

  // The product is +-t or +-2t. A negated result is the complement plus the
  // separate negative bit, and the sign bit leaves inverted with its
  // constant folded into the tree.
  logic positive_one;
  logic positive_two;
  logic negative_one;
  logic negative_two;

  // Map the sample digit to a signed multiple of the tap
  if (NEGATE) begin : negated
    assign positive_one = minus;
    assign negative_one = one;
    assign positive_two = two;
    assign negative_two = 1'b0;
  end else begin : direct
    assign positive_one = one;
    assign negative_one = minus;
    assign positive_two = 1'b0;
    assign negative_two = two;
  end

  // Select, shift and complement
  assign value[0] = (positive_one & tap[0]) | (negative_one & ~tap[0]) | negative_two;
  for (genvar j = 1; j < 4; j++) begin : bit_select
    assign value[j] = (positive_one & tap[j]) | (negative_one & ~tap[j]) | (positive_two & tap[j-1]) | (negative_two & ~tap[j-1]);
  end
  assign sign_n = ~(((positive_one | positive_two) & tap[3]) | ((negative_one | negative_two) & ~tap[3]));
  assign negative = negative_one | negative_two;

endmodule

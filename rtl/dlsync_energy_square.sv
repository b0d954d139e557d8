// Sum of two squares in carry-save form

module dlsync_energy_square (
  input  logic        clk,
  input  logic [12:0] value_i,
  input  logic [12:0] value_q,
  output logic [25:0] row_sum,
  output logic [25:0] row_carry
);

  // The rows are kept modulo 2^26, the width of the antenna sum. Bit pairs
  // x_i x_j with i < j fold into one term of twice the weight, and the pairs
  // with the sign bit are complemented. Their constant 2^25 + 2^13 per
  // square wraps to a single bit in column 14.
  function automatic int term_column(input int i, input int j);
    int column;
    column = (i == j) ? 2 * i : i + j + 1;
    return (column < 26) ? column : -1;
  endfunction

  function automatic int term_rank(input int i, input int j);
    int rank;
    rank = 0;
    for (int a = 0; a < 13; a++) begin
      for (int b = a; b < 13; b++) begin
        if ((a < i || (a == i && b < j)) && term_column(a, b) == term_column(i, j)) begin
          rank++;
        end
      end
    end
    return rank;
  endfunction

  function automatic int term_count(input int column);
    int count;
    count = 0;
    for (int a = 0; a < 13; a++) begin
      for (int b = a; b < 13; b++) begin
        if (term_column(a, b) == column) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int column_height(input int column);
    return 2 * term_count(column) + ((column == 14) ? 1 : 0);
  endfunction

  function automatic int column_base(input int column);
    int total;
    total = 0;
    for (int c = 0; c < column; c++) begin
      total += column_height(c);
    end
    return total;
  endfunction

  function automatic logic [259:0] column_heights();
    logic [259:0] heights;
    for (int c = 0; c < 26; c++) begin
      heights[10*c +: 10] = 10'(column_height(c));
    end
    return heights;
  endfunction

  localparam int BITS = column_base(26);

  logic [BITS-1:0] bits;

  // Form the partial products of both squares
  for (genvar i = 0; i < 13; i++) begin : row
    for (genvar j = i; j < 13; j++) begin : term
      localparam int COLUMN = term_column(i, j);
      if (COLUMN >= 0) begin : kept
        localparam int SLOT_I = column_base(COLUMN) + term_rank(i, j);
        localparam int SLOT_Q = SLOT_I + term_count(COLUMN);
        if (i == j) begin : square
          assign bits[SLOT_I] = value_i[i];
          assign bits[SLOT_Q] = value_q[i];
        end else if (j < 12) begin : pair
          assign bits[SLOT_I] = value_i[i] & value_i[j];
          assign bits[SLOT_Q] = value_q[i] & value_q[j];
        end else begin : sign
          assign bits[SLOT_I] = ~(value_i[i] & value_i[j]);
          assign bits[SLOT_Q] = ~(value_q[i] & value_q[j]);
        end
      end
    end
  end

  assign bits[column_base(15) - 1] = 1'b1;

  // Reduce to two registered rows
  dlsync_corr_compress #(
    .WIDTH   (26),
    .BITS    (BITS),
    .HEIGHTS (column_heights()),
    .TAIL    (0)
  ) tree (
    .clk       (clk),
    .bits      (bits),
    .row_sum   (row_sum),
    .row_carry (row_carry)
  );

endmodule

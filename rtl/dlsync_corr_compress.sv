// Carry-save column compressor

module dlsync_corr_compress #(
  parameter int                  WIDTH   = 13,
  parameter int                  BITS    = 13,
  parameter logic [10*WIDTH-1:0] HEIGHTS = {WIDTH{10'd1}},
  parameter int                  TAIL    = 0
) (
  input  logic             clk,
  input  logic [BITS-1:0]  bits,
  output logic [WIDTH-1:0] row_sum,
  output logic [WIDTH-1:0] row_carry
);

  // Give the Dadda height limits 2, 3, 4, 6, 9, 13, 19, 28 and so on
  function automatic int limit(input int index);
    int height;
    height = 2;
    for (int i = 1; i < index; i++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int first_height(input int column);
    return int'(HEIGHTS[10*column +: 10]);
  endfunction

  function automatic int step_count();
    int tallest;
    int count;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (first_height(c) > tallest) begin
        tallest = first_height(c);
      end
    end
    count = 0;
    while (limit(count + 1) < tallest) begin
      count++;
    end
    return count;
  endfunction

  localparam int STEPS = step_count();
  localparam int CUT = STEPS - TAIL;

  // Plan every column of every step once (height, full adders, half adders
  // and the first bit of the column)
  typedef logic [STEPS:0][WIDTH:0][3:0][15:0] plan_t;

  function automatic plan_t make_plan();
    plan_t table_out;
    int height [WIDTH];
    int carry;
    int excess;
    int full;
    int half;
    int total;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = first_height(c);
    end
    for (int s = 0; s <= STEPS; s++) begin
      carry = 0;
      total = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = height[c] + carry - limit(STEPS - s);
        full = (s < STEPS && excess > 0) ? excess / 2 : 0;
        half = (s < STEPS && excess > 0) ? excess % 2 : 0;
        table_out[s][c][0] = 16'(height[c]);
        table_out[s][c][1] = 16'(full);
        table_out[s][c][2] = 16'(half);
        table_out[s][c][3] = 16'(total);
        total += height[c];
        height[c] = height[c] - 2 * full - half + carry;
        carry = full + half;
      end
      table_out[s][WIDTH][0] = 16'd0;
      table_out[s][WIDTH][1] = 16'd0;
      table_out[s][WIDTH][2] = 16'd0;
      table_out[s][WIDTH][3] = 16'(total);
    end
    return table_out;
  endfunction

  localparam plan_t PLAN = make_plan();

  function automatic int plan(input int step, input int column, input int item);
    return int'(PLAN[step][column][item]);
  endfunction

  function automatic int offset(input int step, input int column);
    return int'(PLAN[step][column][3]);
  endfunction

  // Reduce the columns step by step, registering the bits before the last TAIL steps
  for (genvar s = 0; s <= STEPS; s++) begin : level
    localparam int SIZE = offset(s, WIDTH);

    wire [SIZE-1:0] node;

    if (s == 0) begin : source
      assign node = bits;
    end else begin : reduce
      localparam int LAST = offset(s - 1, WIDTH);

      logic [LAST-1:0] operand;

      if (s - 1 == CUT) begin : staged
        always_ff @(posedge clk) begin
          operand <= level[s-1].node;
        end
      end else begin : direct
        assign operand = level[s-1].node;
      end

      for (genvar c = 0; c < WIDTH; c++) begin : column
        localparam int HEIGHT = plan(s - 1, c, 0);
        localparam int FULL = plan(s - 1, c, 1);
        localparam int HALF = plan(s - 1, c, 2);
        localparam int PASS = HEIGHT - 3 * FULL - 2 * HALF;
        localparam int BASE = offset(s - 1, c);
        localparam int PLACE = offset(s, c);
        localparam int NEXT_BASE = (c == WIDTH - 1) ? 0 : offset(s, c + 1);
        localparam int NEXT_OWN = (c == WIDTH - 1) ? 0 :
                                   plan(s - 1, c + 1, 0) - 2 * plan(s - 1, c + 1, 1) - plan(s - 1, c + 1, 2);

        // Pass the untouched bits first, because they arrive early
        if (PASS > 0) begin : pass
          assign node[PLACE +: PASS] = operand[BASE + 3 * FULL + 2 * HALF +: PASS];
        end

        for (genvar k = 0; k < FULL; k++) begin : full_adder
          logic a;
          logic b;
          logic d;
          assign a = operand[BASE + 3 * k];
          assign b = operand[BASE + 3 * k + 1];
          assign d = operand[BASE + 3 * k + 2];
          assign node[PLACE + PASS + k] = a ^ b ^ d;
          if (c < WIDTH - 1) begin : carry
            assign node[NEXT_BASE + NEXT_OWN + k] = (a & b) | (a & d) | (b & d);
          end
        end

        if (HALF > 0) begin : half_adder
          logic a;
          logic b;
          assign a = operand[BASE + 3 * FULL];
          assign b = operand[BASE + 3 * FULL + 1];
          assign node[PLACE + PASS + FULL] = a ^ b;
          if (c < WIDTH - 1) begin : carry
            assign node[NEXT_BASE + NEXT_OWN + FULL] = a & b;
          end
        end
      end
    end
  end

  // Collect the two rows
  logic [offset(STEPS, WIDTH)-1:0] result;

  if (CUT == STEPS) begin : staged_rows
    always_ff @(posedge clk) begin
      result <= level[STEPS].node;
    end
  end else begin : direct_rows
    assign result = level[STEPS].node;
  end

  for (genvar c = 0; c < WIDTH; c++) begin : row
    localparam int HEIGHT = plan(STEPS, c, 0);
    localparam int BASE = offset(STEPS, c);
    if (HEIGHT > 0) begin : first
      assign row_sum[c] = result[BASE];
    end else begin : first_zero
      assign row_sum[c] = 1'b0;
    end
    if (HEIGHT > 1) begin : second
      assign row_carry[c] = result[BASE + 1];
    end else begin : second_zero
      assign row_carry[c] = 1'b0;
    end
  end

endmodule

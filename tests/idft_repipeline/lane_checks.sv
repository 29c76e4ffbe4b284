// The stage 2 rows of the current revision are indexed as in the RTL. Row e of the flattened
// row vector lies at bits (ROWS - 1 - e) * TOTAL_WIDTH upwards.
package lane_check_pkg;

  localparam int MAGNITUDES = 4;
  localparam int POSITIONS = 16;

  function automatic int magnitude(int index);
    return ifmux_coeffs_pkg::COSINE[index];
  endfunction

  // non-adjacent form of a magnitude, digit at one position
  function automatic int digit(int value, int position);
    int rest;
    int result;
    rest = value;
    result = 0;
    for (int index = 0; index <= position; index++) begin
      result = (rest % 2 == 0) ? 0 : 2 - rest % 4;
      rest = (rest - result) / 2;
    end
    return result;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int index = 0; index < MAGNITUDES; index++)
      for (int position = 0; position < POSITIONS; position++)
        count += int'(digit(magnitude(index), position) != 0);
    return count;
  endfunction

  // term t as index * POSITIONS + position, negative below zero
  function automatic int term(int t);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int index = 0; index < MAGNITUDES; index++)
      for (int position = 0; position < POSITIONS; position++)
        if (digit(magnitude(index), position) != 0) begin
          if (count == t)
            found = digit(magnitude(index), position) * (index * POSITIONS + position + 1);
          count++;
        end
    return found;
  endfunction

  function automatic int negative_terms();
    int count;
    count = 0;
    for (int t = 0; t < term_count(); t++)
      count += int'(term(t) < 0);
    return count;
  endfunction

  function automatic longint digit_value(int index);
    longint value;
    value = 0;
    for (int position = 0; position < POSITIONS; position++)
      value += longint'(digit(magnitude(index), position)) <<< position;
    return value;
  endfunction

  // rows entering each level of the tree of 3:2 compressors
  function automatic int row_count(int level);
    int count;
    count = term_count() + 1;
    for (int index = 0; index < level; index++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int row_offset(int level);
    int offset;
    offset = 0;
    for (int index = 0; index < level; index++)
      offset += row_count(index);
    return offset;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (row_count(level) > 2)
      level++;
    return level;
  endfunction

endpackage

// each term row is the shifted sum or its complement, and the last row the constant
module check_terms #(
  parameter int TOTAL_WIDTH = 33,
  parameter int SHIFT = 16,
  parameter int ROWS = 52,
  parameter int SUM_WIDTH0 = 19,
  parameter int SUM_WIDTH1 = 19,
  parameter int SUM_WIDTH2 = 20,
  parameter int SUM_WIDTH3 = 19
) (
  input logic [SUM_WIDTH0-1:0] sum0,
  input logic [SUM_WIDTH1-1:0] sum1,
  input logic [SUM_WIDTH2-1:0] sum2,
  input logic [SUM_WIDTH3-1:0] sum3
);
  import lane_check_pkg::*;

  localparam int TERMS = term_count();
  localparam longint CONSTANT = (longint'(1) <<< (SHIFT - 1)) + negative_terms();

  // The terms of a magnitude add up to it, and the constant makes up for the complements
  // (~x = -x - 1), so the rows add up to the weighted sum plus the rounding constant.
  for (genvar index = 0; index < MAGNITUDES; index++) begin : weight
    if (digit_value(index) != magnitude(index))
      $error("digits of magnitude %0d add up to %0d", magnitude(index), digit_value(index));
  end
  if (row_offset(levels()) + 2 != ROWS)
    $error("the tree has %0d rows, the design %0d", row_offset(levels()) + 2, ROWS);

  logic [TOTAL_WIDTH*ROWS-1:0] row;
  logic [TOTAL_WIDTH-1:0]      source [MAGNITUDES];

  current revised (.sum0, .sum1, .sum2, .sum3, .row);

  assign source[0] = TOTAL_WIDTH'($signed(sum0));
  assign source[1] = TOTAL_WIDTH'($signed(sum1));
  assign source[2] = TOTAL_WIDTH'($signed(sum2));
  assign source[3] = TOTAL_WIDTH'($signed(sum3));

  for (genvar t = 0; t < TERMS; t++) begin : term_row
    localparam int CODE = term(t) < 0 ? -term(t) - 1 : term(t) - 1;
    localparam int INDEX = CODE / POSITIONS;
    localparam int POSITION = CODE % POSITIONS;

    logic [TOTAL_WIDTH-1:0] expected;

    assign expected = term(t) < 0 ? ~(source[INDEX] << POSITION) : source[INDEX] << POSITION;

    always_comb
      assert (row[(ROWS - 1 - t) * TOTAL_WIDTH +: TOTAL_WIDTH] == expected);
  end

  always_comb
    assert (row[(ROWS - 1 - TERMS) * TOTAL_WIDTH +: TOTAL_WIDTH] == TOTAL_WIDTH'(CONSTANT));
endmodule

// one level of the tree keeps the sum of its rows modulo 2^TOTAL_WIDTH
// The rows entering the level are free in the design under check. Each group of three rows must
// keep its sum in the two rows it is reduced to, and each other row must pass unchanged.
module check_level #(
  parameter int TOTAL_WIDTH = 33,
  parameter int ROWS = 52,
  parameter int LEVEL = 0
) ();
  import lane_check_pkg::*;

  localparam int FIRST = row_offset(LEVEL);
  localparam int NEXT = row_offset(LEVEL + 1);
  localparam int GROUPS = row_count(LEVEL) / 3;

  logic [TOTAL_WIDTH*ROWS-1:0] row;

  current revised (.row);

  function automatic logic [TOTAL_WIDTH-1:0] row_at(int e);
    return row[(ROWS - 1 - e) * TOTAL_WIDTH +: TOTAL_WIDTH];
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : compressor
    always_comb
      assert (row_at(NEXT + 2 * group) + row_at(NEXT + 2 * group + 1)
        == row_at(FIRST + 3 * group) + row_at(FIRST + 3 * group + 1) + row_at(FIRST + 3 * group + 2));
  end

  for (genvar rest = 3 * GROUPS; rest < row_count(LEVEL); rest++) begin : pass
    always_comb
      assert (row_at(NEXT + 2 * GROUPS + rest - 3 * GROUPS) == row_at(FIRST + rest));
  end

  if (2 * GROUPS + row_count(LEVEL) - 3 * GROUPS != row_count(LEVEL + 1))
    $error("level %0d leaves %0d rows", LEVEL, row_count(LEVEL + 1));
endmodule

// the registered halves of the last two rows keep their scaled sum
module check_split #(
  parameter int TOTAL_WIDTH = 33,
  parameter int SHIFT = 16,
  parameter int ROWS = 52
) ();
  localparam int SCALED_WIDTH = TOTAL_WIDTH - SHIFT;

  logic [TOTAL_WIDTH*ROWS-1:0] row;
  logic [SCALED_WIDTH-1:0]     upper_sum_next;
  logic [SCALED_WIDTH-1:0]     upper_carry_next;
  logic                        lower_carry_next;
  logic [TOTAL_WIDTH-1:0]      total;

  current revised (.row, .upper_sum_next, .upper_carry_next, .lower_carry_next);

  assign total = row[TOTAL_WIDTH +: TOTAL_WIDTH] + row[0 +: TOTAL_WIDTH];

  always_comb
    assert (SCALED_WIDTH'(upper_sum_next + upper_carry_next + SCALED_WIDTH'(lower_carry_next)) == total[TOTAL_WIDTH-1:SHIFT]);
endmodule

// the partial sums of the previous revision add up to the weighted sum plus the rounding constant
module check_partial #(
  parameter int TOTAL_WIDTH = 33,
  parameter int SHIFT = 16,
  parameter int SUM_WIDTH0 = 19,
  parameter int SUM_WIDTH1 = 19,
  parameter int SUM_WIDTH2 = 20,
  parameter int SUM_WIDTH3 = 19
) (
  input logic [SUM_WIDTH0-1:0] sum0,
  input logic [SUM_WIDTH1-1:0] sum1,
  input logic [SUM_WIDTH2-1:0] sum2,
  input logic [SUM_WIDTH3-1:0] sum3
);
  import lane_check_pkg::*;

  logic [TOTAL_WIDTH-1:0] partial_outer_next;
  logic [TOTAL_WIDTH-1:0] partial_inner_next;
  logic [TOTAL_WIDTH-1:0] outer;
  logic [TOTAL_WIDTH-1:0] inner;

  previous reference (.sum0, .sum1, .sum2, .sum3, .partial_outer_next, .partial_inner_next);

  assign outer = TOTAL_WIDTH'($signed(sum0)) * TOTAL_WIDTH'(magnitude(0)) + TOTAL_WIDTH'($signed(sum1)) * TOTAL_WIDTH'(magnitude(1))
    + TOTAL_WIDTH'(longint'(1) <<< (SHIFT - 1));
  assign inner = TOTAL_WIDTH'($signed(sum2)) * TOTAL_WIDTH'(magnitude(2)) + TOTAL_WIDTH'($signed(sum3)) * TOTAL_WIDTH'(magnitude(3));

  always_comb
    assert (partial_outer_next + partial_inner_next == outer + inner);
endmodule

// the output stages agree wherever the registered sums agree after scaling
module check_output #(
  parameter int TOTAL_WIDTH = 33,
  parameter int SHIFT = 16
) (
  input logic [TOTAL_WIDTH-SHIFT-1:0] upper_sum,
  input logic [TOTAL_WIDTH-SHIFT-1:0] upper_carry,
  input logic                         lower_carry,
  input logic [TOTAL_WIDTH-1:0]       partial_outer,
  input logic [TOTAL_WIDTH-1:0]       partial_inner
);
  localparam int SCALED_WIDTH = TOTAL_WIDTH - SHIFT;

  logic [15:0]            current_value;
  logic [15:0]            previous_value;
  logic [TOTAL_WIDTH-1:0] total;
  logic                   related;

  current revised (.upper_sum, .upper_carry, .lower_carry, .value_next(current_value));
  previous reference (.partial_outer, .partial_inner, .value_next(previous_value));

  assign total = partial_outer + partial_inner;
  assign related = SCALED_WIDTH'(upper_sum + upper_carry + SCALED_WIDTH'(lower_carry)) == total[TOTAL_WIDTH-1:SHIFT];

  always_comb
    assert (!related || current_value == previous_value);
endmodule

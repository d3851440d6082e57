// ------------------------------------------------------------------
// czt_butterfly.sv   radix-8 butterfly with one-eighth scaling
// ------------------------------------------------------------------

`default_nettype none

module czt_butterfly (
  input  wire          clk,
  input  wire          inverse,
  input  wire  [255:0] points,
  output logic [255:0] result
);

  localparam int WIDTH   = 36;
  localparam int TREE    = 16;
  localparam int SHIFTS  = 7;
  localparam int UNITY   = 16;
  localparam int ROUND   = 18;
  localparam int OPERAND = 18;

  // K = 46341 as a sum of powers of two
  localparam int K_SHIFT [SHIFTS] = '{0, 2, 8, 10, 12, 13, 15};

  typedef logic [WIDTH-1:0]           row_t;
  typedef logic [TREE-1:0][WIDTH-1:0] rows_t;
  typedef logic signed [OPERAND-1:0]  operand_t;

  // ------------------------------------------------------------------
  // Row arithmetic
  // ------------------------------------------------------------------

  // 4:2 level. A column's carry out depends on three of its inputs only, so
  // it adds no delay along the row, and the sum is three XORs deep.
  function automatic rows_t compress_four(input rows_t rows, input int count);
    rows_t next;
    row_t  outgoing;
    row_t  incoming;
    row_t  parity;
    next = '0;
    for (int g = 0; g < TREE / 4; g++) begin
      if (g < count / 4) begin
        outgoing    = (rows[4*g] & rows[4*g+1]) | (rows[4*g] & rows[4*g+2]) | (rows[4*g+1] & rows[4*g+2]);
        incoming    = outgoing << 1;
        parity      = rows[4*g] ^ rows[4*g+1] ^ rows[4*g+2] ^ rows[4*g+3];
        next[2*g]   = parity ^ incoming;
        next[2*g+1] = ((parity & incoming) | (~parity & rows[4*g+3])) << 1;
      end
    end
    return next;
  endfunction

  // operand row, sign bit inverted
  function automatic row_t operand_row(input operand_t value, input int shift);
    return row_t'({~value[OPERAND-1], value[OPERAND-2:0]}) << shift;
  endfunction

  // sign corrections and rounding
  function automatic row_t odd_constant();
    row_t total;
    total = row_t'(1) << ROUND;
    for (int s = 0; s < SHIFTS; s++) begin
      total = total - (row_t'(2) << (OPERAND - 1 + K_SHIFT[s]));
    end
    return total - (row_t'(1) << (OPERAND - 1 + UNITY));
  endfunction

  localparam row_t ODD_CONSTANT = odd_constant();

  // rows of 2^16 base + K (first + second)
  function automatic rows_t odd_rows(input operand_t base, input operand_t first, input operand_t second);
    rows_t rows;
    for (int s = 0; s < SHIFTS; s++) begin
      rows[2*s]   = operand_row(first, K_SHIFT[s]);
      rows[2*s+1] = operand_row(second, K_SHIFT[s]);
    end
    rows[TREE-2] = operand_row(base, UNITY);
    rows[TREE-1] = ODD_CONSTANT;
    return rows;
  endfunction

  // Stage 2 stores only the bits of the two rows that vary with the
  // operands, so that no register holds a constant. They are found by running the
  // same levels on rows that mark each bit as varying or fixed.
  typedef struct packed {
    rows_t varying;
    rows_t value;
  } pattern_t;

  typedef int index_t [WIDTH];

  function automatic pattern_t odd_pattern();
    pattern_t pattern;
    pattern = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      pattern.varying[2*s]   = row_t'({OPERAND{1'b1}}) << K_SHIFT[s];
      pattern.varying[2*s+1] = row_t'({OPERAND{1'b1}}) << K_SHIFT[s];
    end
    pattern.varying[TREE-2] = row_t'({OPERAND{1'b1}}) << UNITY;
    pattern.value[TREE-1]   = ODD_CONSTANT;
    return pattern;
  endfunction

  function automatic pattern_t compress_four_pattern(input pattern_t rows, input int count);
    pattern_t next;
    row_t     ones  [3];
    row_t     zeros [3];
    row_t     incoming_varying;
    row_t     incoming_value;
    row_t     parity_varying;
    row_t     parity_value;
    row_t     select_varying;
    row_t     select_value;
    next = '0;
    for (int g = 0; g < TREE / 4; g++) begin
      if (g < count / 4) begin
        for (int k = 0; k < 3; k++) begin
          ones[k]  = ~rows.varying[4*g+k] & rows.value[4*g+k];
          zeros[k] = ~rows.varying[4*g+k] & ~rows.value[4*g+k];
        end
        incoming_value   = ((ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2])) << 1;
        incoming_varying = ~(((ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]))
                           | ((zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]))) << 1;
        parity_varying   = rows.varying[4*g] | rows.varying[4*g+1] | rows.varying[4*g+2] | rows.varying[4*g+3];
        parity_value     = rows.value[4*g] ^ rows.value[4*g+1] ^ rows.value[4*g+2] ^ rows.value[4*g+3];
        select_value     = (parity_value & ~parity_varying & incoming_value)
                         | (~(parity_value & ~parity_varying) & rows.value[4*g+3]);
        select_varying   = (~parity_varying & parity_value & incoming_varying)
                         | (~parity_varying & ~parity_value & rows.varying[4*g+3])
                         | (parity_varying & (incoming_varying | rows.varying[4*g+3]
                                              | (incoming_value ^ rows.value[4*g+3])));
        next.varying[2*g]   = parity_varying | incoming_varying;
        next.value[2*g]     = parity_value ^ incoming_value;
        next.varying[2*g+1] = select_varying << 1;
        next.value[2*g+1]   = select_value << 1;
      end
    end
    return next;
  endfunction

  localparam pattern_t TREE_PATTERN = compress_four_pattern(compress_four_pattern(compress_four_pattern(odd_pattern(), 16), 8), 4);

  // position of each varying bit of a row in its stored word
  function automatic index_t row_index(input row_t varying);
    index_t index;
    int     position;
    position = 0;
    for (int b = 0; b < WIDTH; b++) begin
      index[b] = varying[b] ? position : 0;
      position = varying[b] ? position + 1 : position;
    end
    return index;
  endfunction

  function automatic int row_count(input row_t varying);
    int total;
    total = 0;
    for (int b = 0; b < WIDTH; b++) begin
      total = varying[b] ? total + 1 : total;
    end
    return total;
  endfunction

  localparam row_t   SUM_VARYING   = TREE_PATTERN.varying[0];
  localparam row_t   CARRY_VARYING = TREE_PATTERN.varying[1];
  localparam index_t SUM_INDEX     = row_index(SUM_VARYING);
  localparam index_t CARRY_INDEX   = row_index(CARRY_VARYING);
  localparam int     SUM_STORED    = row_count(SUM_VARYING);
  localparam int     CARRY_STORED  = row_count(CARRY_VARYING);

  // Four-operand sum as one 4:2 level and one adder. On negate, c and d are
  // subtracted and the +1 terms of their inversion go into the free low bits
  // of the two carry rows.
  function automatic operand_t four_sum(
    input operand_t a,
    input operand_t b,
    input operand_t c,
    input operand_t d,
    input logic     negate
  );
    operand_t third;
    operand_t fourth;
    operand_t outgoing;
    operand_t incoming;
    operand_t parity;
    operand_t select;
    third    = negate ? ~c : c;
    fourth   = negate ? ~d : d;
    outgoing = (a & b) | (a & third) | (b & third);
    incoming = {outgoing[OPERAND-2:0], negate};
    parity   = a ^ b ^ third ^ fourth;
    select   = (parity & incoming) | (~parity & fourth);
    return (parity ^ incoming) + {select[OPERAND-2:0], negate};
  endfunction

  // a +/- b + 4
  function automatic logic [19:0] rounded_sum(input operand_t a, input operand_t b, input logic negate);
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] constant;
    logic [19:0] majority;
    first    = 20'(a);
    second   = negate ? ~20'(b) : 20'(b);
    constant = negate ? 20'd5 : 20'd4;
    majority = (first & second) | (first & constant) | (second & constant);
    return (first ^ second ^ constant) + {majority[18:0], 1'b0};
  endfunction

  // saturation to 16 bits
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: four-point sums of the radix-2 split
  // ------------------------------------------------------------------

  // points, sign-extended
  operand_t x_real [8];
  operand_t x_imag [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      x_real[n] = 18'(signed'(points[32*n +: 16]));
      x_imag[n] = 18'(signed'(points[32*n+16 +: 16]));
    end
  end

  // even half, a0 to a3
  operand_t even_real [4];
  operand_t even_imag [4];

  always_comb begin
    even_real[0] = four_sum(x_real[0], x_real[4], x_real[2], x_real[6], 1'b0);
    even_imag[0] = four_sum(x_imag[0], x_imag[4], x_imag[2], x_imag[6], 1'b0);
    even_real[1] = four_sum(x_real[0], x_real[4], x_real[2], x_real[6], 1'b1);
    even_imag[1] = four_sum(x_imag[0], x_imag[4], x_imag[2], x_imag[6], 1'b1);
    even_real[2] = four_sum(x_real[1], x_real[5], x_real[3], x_real[7], 1'b0);
    even_imag[2] = four_sum(x_imag[1], x_imag[5], x_imag[3], x_imag[7], 1'b0);
    even_real[3] = four_sum(x_real[1], x_real[5], x_real[3], x_real[7], 1'b1);
    even_imag[3] = four_sum(x_imag[1], x_imag[5], x_imag[3], x_imag[7], 1'b1);
  end

  // odd half: base v0 +/- (-j v2), skew p = re + im and q = im - re of v1
  // and v3 in both signs, with vn = x[n] - x[n+4]
  operand_t base_real         [2];
  operand_t base_imag         [2];
  operand_t skew_real         [2];
  operand_t skew_imag         [2];
  operand_t skew_real_negated [2];
  operand_t skew_imag_negated [2];

  always_comb begin
    base_real[0] = four_sum(x_real[0], x_imag[2], x_real[4], x_imag[6], 1'b1);
    base_imag[0] = four_sum(x_imag[0], x_real[6], x_imag[4], x_real[2], 1'b1);
    base_real[1] = four_sum(x_real[0], x_imag[6], x_real[4], x_imag[2], 1'b1);
    base_imag[1] = four_sum(x_imag[0], x_real[2], x_imag[4], x_real[6], 1'b1);
    for (int h = 0; h < 2; h++) begin
      skew_real[h]         = four_sum(x_real[2*h+1], x_imag[2*h+1], x_real[2*h+5], x_imag[2*h+5], 1'b1);
      skew_imag[h]         = four_sum(x_imag[2*h+1], x_real[2*h+5], x_imag[2*h+5], x_real[2*h+1], 1'b1);
      skew_real_negated[h] = four_sum(x_real[2*h+5], x_imag[2*h+5], x_real[2*h+1], x_imag[2*h+1], 1'b1);
      skew_imag_negated[h] = four_sum(x_imag[2*h+5], x_real[2*h+1], x_imag[2*h+1], x_real[2*h+5], 1'b1);
    end
  end

  // stage 1 registers
  operand_t bf_s1_even_real         [4];
  operand_t bf_s1_even_imag         [4];
  operand_t bf_s1_base_real         [2];
  operand_t bf_s1_base_imag         [2];
  operand_t bf_s1_skew_real         [2];
  operand_t bf_s1_skew_imag         [2];
  operand_t bf_s1_skew_real_negated [2];
  operand_t bf_s1_skew_imag_negated [2];
  logic     bf_s1_inverse;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      bf_s1_even_real[m] <= even_real[m];
      bf_s1_even_imag[m] <= even_imag[m];
    end
    for (int h = 0; h < 2; h++) begin
      bf_s1_base_real[h]         <= base_real[h];
      bf_s1_base_imag[h]         <= base_imag[h];
      bf_s1_skew_real[h]         <= skew_real[h];
      bf_s1_skew_imag[h]         <= skew_imag[h];
      bf_s1_skew_real_negated[h] <= skew_real_negated[h];
      bf_s1_skew_imag_negated[h] <= skew_imag_negated[h];
    end
    bf_s1_inverse <= inverse;
  end

  // ------------------------------------------------------------------
  // Stage 2: even outputs in full, odd outputs to two rows
  // ------------------------------------------------------------------

  logic signed [19:0] even_total_real [4];
  logic signed [19:0] even_total_imag [4];
  logic        [31:0] even_word       [4];

  always_comb begin
    even_total_real[0] = rounded_sum(bf_s1_even_real[0], bf_s1_even_real[2], 1'b0);
    even_total_imag[0] = rounded_sum(bf_s1_even_imag[0], bf_s1_even_imag[2], 1'b0);
    even_total_real[1] = rounded_sum(bf_s1_even_real[1], bf_s1_even_imag[3], 1'b0);
    even_total_imag[1] = rounded_sum(bf_s1_even_imag[1], bf_s1_even_real[3], 1'b1);
    even_total_real[2] = rounded_sum(bf_s1_even_real[0], bf_s1_even_real[2], 1'b1);
    even_total_imag[2] = rounded_sum(bf_s1_even_imag[0], bf_s1_even_imag[2], 1'b1);
    even_total_real[3] = rounded_sum(bf_s1_even_real[1], bf_s1_even_imag[3], 1'b1);
    even_total_imag[3] = rounded_sum(bf_s1_even_imag[1], bf_s1_even_real[3], 1'b0);
    for (int m = 0; m < 4; m++) begin
      even_word[m] = {saturate(17'(even_total_imag[m] >>> 3)), saturate(17'(even_total_real[m] >>> 3))};
    end
  end

  // forward operands of outputs 1, 3, 5, 7
  operand_t odd_base   [4][2];
  operand_t odd_first  [4][2];
  operand_t odd_second [4][2];

  always_comb begin
    odd_base[0][0]   = bf_s1_base_real[0];
    odd_first[0][0]  = bf_s1_skew_real[0];
    odd_second[0][0] = bf_s1_skew_imag[1];
    odd_base[0][1]   = bf_s1_base_imag[0];
    odd_first[0][1]  = bf_s1_skew_imag[0];
    odd_second[0][1] = bf_s1_skew_real_negated[1];

    odd_base[1][0]   = bf_s1_base_real[1];
    odd_first[1][0]  = bf_s1_skew_imag[0];
    odd_second[1][0] = bf_s1_skew_real[1];
    odd_base[1][1]   = bf_s1_base_imag[1];
    odd_first[1][1]  = bf_s1_skew_imag[1];
    odd_second[1][1] = bf_s1_skew_real_negated[0];

    odd_base[2][0]   = bf_s1_base_real[0];
    odd_first[2][0]  = bf_s1_skew_real_negated[0];
    odd_second[2][0] = bf_s1_skew_imag_negated[1];
    odd_base[2][1]   = bf_s1_base_imag[0];
    odd_first[2][1]  = bf_s1_skew_imag_negated[0];
    odd_second[2][1] = bf_s1_skew_real[1];

    odd_base[3][0]   = bf_s1_base_real[1];
    odd_first[3][0]  = bf_s1_skew_imag_negated[0];
    odd_second[3][0] = bf_s1_skew_real_negated[1];
    odd_base[3][1]   = bf_s1_base_imag[1];
    odd_first[3][1]  = bf_s1_skew_imag_negated[1];
    odd_second[3][1] = bf_s1_skew_real[0];
  end

  // The inverse butterfly is the forward one with output k taken from
  // output 8 - k, so the odd outputs swap operands here and the even
  // outputs 2 and 6 swap results in stage 3.
  rows_t odd_tree [4][2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 2; c++) begin
        if (bf_s1_inverse) begin
          odd_tree[m][c] = odd_rows(odd_base[3-m][c], odd_first[3-m][c], odd_second[3-m][c]);
        end else begin
          odd_tree[m][c] = odd_rows(odd_base[m][c], odd_first[m][c], odd_second[m][c]);
        end
        odd_tree[m][c] = compress_four(compress_four(compress_four(odd_tree[m][c], 16), 8), 4);
      end
    end
  end

  logic [31:0]             bf_s2_even      [4];
  logic [SUM_STORED-1:0]   bf_s2_odd_sum   [4][2];
  logic [CARRY_STORED-1:0] bf_s2_odd_carry [4][2];
  logic                    bf_s2_inverse;

  always_ff @(posedge clk) begin
    bf_s2_inverse <= bf_s1_inverse;
    for (int m = 0; m < 4; m++) begin
      bf_s2_even[m] <= even_word[m];
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < WIDTH; b++) begin
          if (SUM_VARYING[b]) begin
            bf_s2_odd_sum[m][c][SUM_INDEX[b]] <= odd_tree[m][c][0][b];
          end
          if (CARRY_VARYING[b]) begin
            bf_s2_odd_carry[m][c][CARRY_INDEX[b]] <= odd_tree[m][c][1][b];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: carry-propagate add, rounding shift, saturation
  // ------------------------------------------------------------------

  // odd outputs
  row_t        odd_sum   [4][2];
  row_t        odd_carry [4][2];
  row_t        odd_total [4][2];
  logic [31:0] odd_word  [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < WIDTH; b++) begin
          odd_sum[m][c][b]   = SUM_VARYING[b] ? bf_s2_odd_sum[m][c][SUM_INDEX[b]] : TREE_PATTERN.value[0][b];
          odd_carry[m][c][b] = CARRY_VARYING[b] ? bf_s2_odd_carry[m][c][CARRY_INDEX[b]] : TREE_PATTERN.value[1][b];
        end
        odd_total[m][c] = odd_sum[m][c] + odd_carry[m][c];
      end
      odd_word[m] = {saturate(odd_total[m][1][WIDTH-1:ROUND+1]), saturate(odd_total[m][0][WIDTH-1:ROUND+1])};
    end
  end

  logic [255:0] bf_s3_result;

  // outputs 2 and 6 trade places in the inverse direction
  always_ff @(posedge clk) begin
    bf_s3_result[31:0]    <= bf_s2_even[0];
    bf_s3_result[95:64]   <= bf_s2_inverse ? bf_s2_even[3] : bf_s2_even[1];
    bf_s3_result[159:128] <= bf_s2_even[2];
    bf_s3_result[223:192] <= bf_s2_inverse ? bf_s2_even[1] : bf_s2_even[3];
    for (int m = 0; m < 4; m++) begin
      bf_s3_result[64*m+32 +: 32] <= odd_word[m];
    end
  end

  assign result = bf_s3_result;

endmodule

`default_nettype wire

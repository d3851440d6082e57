// ------------------------------------------------------------------
// czt_butterfly_l4.sv   radix-8 butterfly taken in two halves
// ------------------------------------------------------------------

`default_nettype none

module czt_butterfly_l4 (
  input  wire          clk,
  input  wire          even_clk,
  input  wire          odd_clk,
  input  wire          join_clk,
  input  wire          total_clk,
  input  wire          upper_clk,
  input  wire          valid,
  input  wire          half,
  input  wire          inverse,
  input  wire  [127:0] points,
  output logic [127:0] result
);

  localparam int WIDTH   = 36;
  localparam int ROWS    = 16;
  localparam int SHIFTS  = 7;
  localparam int UNITY   = 16;
  localparam int ROUND   = 18;
  localparam int OPERAND = 18;

  // K = 46341 as a sum of powers of two
  localparam int K_SHIFT [SHIFTS] = '{0, 2, 8, 10, 12, 13, 15};
  localparam int K       = 46341;

  typedef logic [WIDTH-1:0]           row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic signed [OPERAND-1:0]  operand_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // ------------------------------------------------------------------
  // Operand sums
  // ------------------------------------------------------------------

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
  // Row arithmetic
  // ------------------------------------------------------------------

  // 4:2 group. A column's carry out depends on three of its inputs only,
  // so it adds no delay along the row, and the sum is three XORs deep.
  function automatic pair_t compress_four(input row_t a, input row_t b, input row_t c, input row_t d);
    pair_t next;
    row_t  incoming;
    row_t  parity;
    incoming   = ((a & b) | (a & c) | (b & c)) << 1;
    parity     = a ^ b ^ c ^ d;
    next.sum   = parity ^ incoming;
    next.carry = ((parity & incoming) | (~parity & d)) << 1;
    return next;
  endfunction

  // sixteen rows to two in three 4:2 levels
  function automatic pair_t compress_rows(input rows_t rows);
    pair_t first  [4];
    pair_t second [2];
    for (int g = 0; g < 4; g++) begin
      first[g] = compress_four(rows[4*g], rows[4*g+1], rows[4*g+2], rows[4*g+3]);
    end
    for (int g = 0; g < 2; g++) begin
      second[g] = compress_four(first[2*g].sum, first[2*g].carry, first[2*g+1].sum, first[2*g+1].carry);
    end
    return compress_four(second[0].sum, second[0].carry, second[1].sum, second[1].carry);
  endfunction

  // operand row, sign bit inverted
  function automatic row_t operand_row(input operand_t value, input int shift);
    return row_t'({~value[OPERAND-1], value[OPERAND-2:0]}) << shift;
  endfunction

  // Sign corrections of the offset rows and the rounding bit. A subtracted
  // operand comes in inverted, and the constant takes back its K.
  function automatic row_t odd_constant(input int negated);
    row_t total;
    total = row_t'(1) << ROUND;
    for (int s = 0; s < SHIFTS; s++) begin
      total = total - (row_t'(2) << (OPERAND - 1 + K_SHIFT[s]));
    end
    total = total - (row_t'(1) << (OPERAND - 1 + UNITY));
    return total + row_t'(K * negated);
  endfunction

  // rows of 2^16 base + K (first + second) + constant
  function automatic rows_t odd_rows(input operand_t base, input operand_t first, input operand_t second,
                                     input row_t constant);
    rows_t rows;
    for (int s = 0; s < SHIFTS; s++) begin
      rows[2*s]   = operand_row(first, K_SHIFT[s]);
      rows[2*s+1] = operand_row(second, K_SHIFT[s]);
    end
    rows[ROWS-2] = operand_row(base, UNITY);
    rows[ROWS-1] = constant;
    return rows;
  endfunction

  // Stage 2 stores only the bits of the two rows that vary with the
  // operands, so that no register holds a constant. They are found by
  // running the same levels on rows that mark each bit as varying or fixed.
  typedef struct packed {
    row_t varying;
    row_t value;
  } mark_t;

  typedef struct packed {
    mark_t sum;
    mark_t carry;
  } marks_t;

  function automatic mark_t mark_majority(input mark_t a, input mark_t b, input mark_t c);
    mark_t majority;
    row_t  ones  [3];
    row_t  zeros [3];
    ones[0]  = ~a.varying & a.value;
    ones[1]  = ~b.varying & b.value;
    ones[2]  = ~c.varying & c.value;
    zeros[0] = ~a.varying & ~a.value;
    zeros[1] = ~b.varying & ~b.value;
    zeros[2] = ~c.varying & ~c.value;
    majority.value   = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
    majority.varying = ~(majority.value | (zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]));
    return majority;
  endfunction

  function automatic marks_t mark_four(input mark_t a, input mark_t b, input mark_t c, input mark_t d);
    marks_t next;
    mark_t  incoming;
    row_t   parity_varying;
    row_t   parity_value;
    row_t   select_varying;
    row_t   select_value;
    incoming         = mark_majority(a, b, c);
    incoming.value   = incoming.value << 1;
    incoming.varying = incoming.varying << 1;
    parity_varying   = a.varying | b.varying | c.varying | d.varying;
    parity_value     = a.value ^ b.value ^ c.value ^ d.value;
    select_value     = (parity_value & ~parity_varying & incoming.value)
                     | (~(parity_value & ~parity_varying) & d.value);
    select_varying   = (~parity_varying & parity_value & incoming.varying)
                     | (~parity_varying & ~parity_value & d.varying)
                     | (parity_varying & (incoming.varying | d.varying | (incoming.value ^ d.value)));
    next.sum.varying   = parity_varying | incoming.varying;
    next.sum.value     = parity_value ^ incoming.value;
    next.carry.varying = select_varying << 1;
    next.carry.value   = select_value << 1;
    return next;
  endfunction

  function automatic mark_t mark_row(input row_t varying, input row_t value);
    mark_t row;
    row.varying = varying;
    row.value   = value;
    return row;
  endfunction

  // The constant row follows the direction, so the bits in which its two
  // values differ are marked as varying.
  function automatic marks_t tree_marks(input row_t forward, input row_t backward);
    row_t   varying [ROWS];
    row_t   value   [ROWS];
    marks_t [3:0] first;
    marks_t [1:0] second;
    for (int s = 0; s < SHIFTS; s++) begin
      varying[2*s]   = row_t'({OPERAND{1'b1}}) << K_SHIFT[s];
      varying[2*s+1] = row_t'({OPERAND{1'b1}}) << K_SHIFT[s];
      value[2*s]     = '0;
      value[2*s+1]   = '0;
    end
    varying[ROWS-2] = row_t'({OPERAND{1'b1}}) << UNITY;
    value[ROWS-2]   = '0;
    varying[ROWS-1] = forward ^ backward;
    value[ROWS-1]   = forward;
    for (int g = 0; g < 4; g++) begin
      first[g] = mark_four(mark_row(varying[4*g], value[4*g]), mark_row(varying[4*g+1], value[4*g+1]),
                           mark_row(varying[4*g+2], value[4*g+2]), mark_row(varying[4*g+3], value[4*g+3]));
    end
    for (int g = 0; g < 2; g++) begin
      second[g] = mark_four(first[2*g].sum, first[2*g].carry, first[2*g+1].sum, first[2*g+1].carry);
    end
    return mark_four(second[0].sum, second[0].carry, second[1].sum, second[1].carry);
  endfunction

  typedef int index_t [WIDTH];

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

  // ------------------------------------------------------------------
  // Stage 1: four-point sums of the half, shared by both halves
  // ------------------------------------------------------------------

  // points 2q + half, sign-extended
  operand_t point_real [4];
  operand_t point_imag [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      point_real[q] = 18'(signed'(points[32*q +: 16]));
      point_imag[q] = 18'(signed'(points[32*q+16 +: 16]));
    end
  end

  // forward four-point DFT, weights powers of -j
  operand_t dft_real [4];
  operand_t dft_imag [4];

  always_comb begin
    dft_real[0] = four_sum(point_real[0], point_real[2], point_real[1], point_real[3], 1'b0);
    dft_imag[0] = four_sum(point_imag[0], point_imag[2], point_imag[1], point_imag[3], 1'b0);
    dft_real[1] = four_sum(point_real[0], point_imag[1], point_real[2], point_imag[3], 1'b1);
    dft_imag[1] = four_sum(point_imag[0], point_real[3], point_imag[2], point_real[1], 1'b1);
    dft_real[2] = four_sum(point_real[0], point_real[2], point_real[1], point_real[3], 1'b1);
    dft_imag[2] = four_sum(point_imag[0], point_imag[2], point_imag[1], point_imag[3], 1'b1);
    dft_real[3] = four_sum(point_real[0], point_imag[3], point_real[2], point_imag[1], 1'b1);
    dft_imag[3] = four_sum(point_imag[0], point_real[1], point_imag[2], point_real[3], 1'b1);
  end

  // Each half register has a clock of its own that passes only its load:
  // the even terms with half 0, the odd terms with half 1, the join and the
  // odd totals in the two cycles after it.
  operand_t bf_s1_even_real [4];
  operand_t bf_s1_even_imag [4];
  logic     bf_s1_inverse;
  operand_t bf_s1_odd_real  [4];
  operand_t bf_s1_odd_imag  [4];
  logic     bf_s1_join;

  always_ff @(posedge even_clk) begin
    bf_s1_even_real <= dft_real;
    bf_s1_even_imag <= dft_imag;
    bf_s1_inverse   <= inverse;
  end

  always_ff @(posedge odd_clk) begin
    bf_s1_odd_real <= dft_real;
    bf_s1_odd_imag <= dft_imag;
  end

  always_ff @(posedge clk) begin
    bf_s1_join <= valid && half;
  end

  // ------------------------------------------------------------------
  // Stage 2: join, even outputs in full, odd outputs to two rows
  // ------------------------------------------------------------------

  // S[k] = 2^16 E[k mod 4] + w(k) O[k mod 4], with E the DFT of the even
  // points and O that of the odd points. Outputs 2 and 6 trade places in
  // the inverse direction, which flips the sign of their rotated odd term.
  logic signed [19:0] even_total_real [4];
  logic signed [19:0] even_total_imag [4];
  logic        [31:0] even_word       [4];

  always_comb begin
    even_total_real[0] = rounded_sum(bf_s1_even_real[0], bf_s1_odd_real[0], 1'b0);
    even_total_imag[0] = rounded_sum(bf_s1_even_imag[0], bf_s1_odd_imag[0], 1'b0);
    even_total_real[1] = rounded_sum(bf_s1_even_real[2], bf_s1_odd_imag[2], bf_s1_inverse);
    even_total_imag[1] = rounded_sum(bf_s1_even_imag[2], bf_s1_odd_real[2], ~bf_s1_inverse);
    even_total_real[2] = rounded_sum(bf_s1_even_real[0], bf_s1_odd_real[0], 1'b1);
    even_total_imag[2] = rounded_sum(bf_s1_even_imag[0], bf_s1_odd_imag[0], 1'b1);
    even_total_real[3] = rounded_sum(bf_s1_even_real[2], bf_s1_odd_imag[2], ~bf_s1_inverse);
    even_total_imag[3] = rounded_sum(bf_s1_even_imag[2], bf_s1_odd_real[2], bf_s1_inverse);
    for (int m = 0; m < 4; m++) begin
      even_word[m] = {saturate(17'(even_total_imag[m] >>> 3)), saturate(17'(even_total_real[m] >>> 3))};
    end
  end

  // The even words are read only in the cycle after the join.
  logic [31:0] bf_s2_even [4];
  logic        bf_s2_first;

  always_ff @(posedge join_clk) begin
    bf_s2_even <= even_word;
  end

  always_ff @(posedge clk) begin
    bf_s2_first <= bf_s1_join;
  end

  // Forward operands of outputs 1, 3, 5, 7 (index m) as 2^16 base +
  // K (first + second). Bit 2m + c marks first or second of component c
  // as subtracted.
  localparam logic [7:0] FIRST_NEGATED  = 8'b0111_1000;
  localparam logic [7:0] SECOND_NEGATED = 8'b0001_1110;

  operand_t odd_base   [4][2];
  operand_t odd_first  [4][2];
  operand_t odd_second [4][2];

  always_comb begin
    odd_base[0][0]   = bf_s1_even_real[1];
    odd_first[0][0]  = bf_s1_odd_real[1];
    odd_second[0][0] = bf_s1_odd_imag[1];
    odd_base[0][1]   = bf_s1_even_imag[1];
    odd_first[0][1]  = bf_s1_odd_imag[1];
    odd_second[0][1] = bf_s1_odd_real[1];

    odd_base[1][0]   = bf_s1_even_real[3];
    odd_first[1][0]  = bf_s1_odd_imag[3];
    odd_second[1][0] = bf_s1_odd_real[3];
    odd_base[1][1]   = bf_s1_even_imag[3];
    odd_first[1][1]  = bf_s1_odd_real[3];
    odd_second[1][1] = bf_s1_odd_imag[3];

    odd_base[2][0]   = bf_s1_even_real[1];
    odd_first[2][0]  = bf_s1_odd_real[1];
    odd_second[2][0] = bf_s1_odd_imag[1];
    odd_base[2][1]   = bf_s1_even_imag[1];
    odd_first[2][1]  = bf_s1_odd_imag[1];
    odd_second[2][1] = bf_s1_odd_real[1];

    odd_base[3][0]   = bf_s1_even_real[3];
    odd_first[3][0]  = bf_s1_odd_imag[3];
    odd_second[3][0] = bf_s1_odd_real[3];
    odd_base[3][1]   = bf_s1_even_imag[3];
    odd_first[3][1]  = bf_s1_odd_real[3];
    odd_second[3][1] = bf_s1_odd_imag[3];
  end

  // output 2m + 1 of the inverse butterfly is output 7 - 2m of the forward one
  logic [31:0] odd_word [4];

  for (genvar m = 0; m < 4; m++) begin : g_odd
    logic [15:0] odd_part [2];

    for (genvar c = 0; c < 2; c++) begin : g_part
      localparam bit     FORWARD_FIRST   = FIRST_NEGATED[2*m+c];
      localparam bit     FORWARD_SECOND  = SECOND_NEGATED[2*m+c];
      localparam bit     BACKWARD_FIRST  = FIRST_NEGATED[6-2*m+c];
      localparam bit     BACKWARD_SECOND = SECOND_NEGATED[6-2*m+c];
      localparam row_t   FORWARD         = odd_constant(int'(FORWARD_FIRST) + int'(FORWARD_SECOND));
      localparam row_t   BACKWARD        = odd_constant(int'(BACKWARD_FIRST) + int'(BACKWARD_SECOND));
      localparam marks_t TREE            = tree_marks(FORWARD, BACKWARD);
      localparam index_t SUM_INDEX       = row_index(TREE.sum.varying);
      localparam index_t CARRY_INDEX     = row_index(TREE.carry.varying);
      localparam int     SUM_STORED      = row_count(TREE.sum.varying);
      localparam int     CARRY_STORED    = row_count(TREE.carry.varying);

      operand_t base;
      operand_t first;
      operand_t second;
      pair_t    tree;

      // Each part takes the direction from a copy of its own, because the
      // selects of all eight parts on one register made a net of some 900
      // loads ahead of the slowest stage.
      logic bf_s1_part_inverse;

      always_ff @(posedge even_clk) begin
        bf_s1_part_inverse <= inverse;
      end

      always_comb begin
        if (bf_s1_part_inverse) begin
          base   = odd_base[3-m][c];
          first  = BACKWARD_FIRST ? ~odd_first[3-m][c] : odd_first[3-m][c];
          second = BACKWARD_SECOND ? ~odd_second[3-m][c] : odd_second[3-m][c];
        end else begin
          base   = odd_base[m][c];
          first  = FORWARD_FIRST ? ~odd_first[m][c] : odd_first[m][c];
          second = FORWARD_SECOND ? ~odd_second[m][c] : odd_second[m][c];
        end
        tree = compress_rows(odd_rows(base, first, second, bf_s1_part_inverse ? BACKWARD : FORWARD));
      end

      // loaded at the join only
      logic [SUM_STORED-1:0]   bf_s2_odd_sum;
      logic [CARRY_STORED-1:0] bf_s2_odd_carry;

      always_ff @(posedge join_clk) begin
        for (int b = 0; b < WIDTH; b++) begin
          if (TREE.sum.varying[b]) begin
            bf_s2_odd_sum[SUM_INDEX[b]] <= tree.sum[b];
          end
          if (TREE.carry.varying[b]) begin
            bf_s2_odd_carry[CARRY_INDEX[b]] <= tree.carry[b];
          end
        end
      end

      // --------------------------------------------------------------
      // Stage 3: carry-propagate add, rounding shift, saturation
      // --------------------------------------------------------------

      row_t odd_sum;
      row_t odd_carry;
      row_t odd_total;

      always_comb begin
        for (int b = 0; b < WIDTH; b++) begin
          odd_sum[b]   = TREE.sum.varying[b] ? bf_s2_odd_sum[SUM_INDEX[b]] : TREE.sum.value[b];
          odd_carry[b] = TREE.carry.varying[b] ? bf_s2_odd_carry[CARRY_INDEX[b]] : TREE.carry.value[b];
        end
        odd_total = odd_sum + odd_carry;
      end

      // The odd outputs are added while the even outputs leave, and are
      // saturated in their own cycle.
      logic [16:0] bf_s3_odd_total;

      always_ff @(posedge total_clk) begin
        bf_s3_odd_total <= odd_total[WIDTH-1:ROUND+1];
      end

      assign odd_part[c] = saturate(bf_s3_odd_total);
    end

    assign odd_word[m] = {odd_part[1], odd_part[0]};
  end

  // Outputs 0, 2, 4, 6 in the cycle after the join, then 1, 3, 5, 7. Lane
  // ports 2 and 3 have a clock of their own, which holds them in I3.
  logic [127:0] bf_s3_result;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      bf_s3_result[32*q +: 32] <= bf_s2_first ? bf_s2_even[q] : odd_word[q];
    end
  end

  always_ff @(posedge upper_clk) begin
    for (int q = 2; q < 4; q++) begin
      bf_s3_result[32*q +: 32] <= bf_s2_first ? bf_s2_even[q] : odd_word[q];
    end
  end

  assign result = bf_s3_result;

endmodule

`default_nettype wire

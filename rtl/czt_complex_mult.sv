// ------------------------------------------------------------------
// czt_complex_mult.sv   complex Q1.15 product in three stages
// ------------------------------------------------------------------

`default_nettype none

module czt_complex_mult (
  input  wire         clk,
  input  wire  [31:0] data_in,
  input  wire  [31:0] coef_in,
  output logic [31:0] product
);

  localparam int WIDTH   = 33;
  localparam int DIGITS  = 8;
  localparam int PARTIAL = 2 * DIGITS + 1;
  localparam int STAGED  = 8;
  localparam int ROUND   = 14;
  localparam int LAST    = 2 * DIGITS - 2;
  localparam int SPLIT   = 19;
  localparam int HIGH    = WIDTH - SPLIT;
  localparam int LEVELS  = 4;

  // adders in each level of stage 1
  localparam int FIRST_GROUPS [LEVELS] = '{3, 3, 2, 1};

  typedef logic [WIDTH-1:0]              row_t;
  typedef logic [PARTIAL-1:0][WIDTH-1:0] rows_t;
  typedef logic [DIGITS:0][WIDTH-1:0]    booth_t;

  // ------------------------------------------------------------------
  // Row arithmetic
  // ------------------------------------------------------------------

  function automatic row_t csa_sum(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t csa_carry(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // 3:2 level, groups adders on the first rows; top carries drop, which
  // keeps every sum exact modulo 2^WIDTH
  function automatic rows_t compress(input rows_t rows, input int count, input int groups);
    rows_t next;
    next = '0;
    for (int g = 0; g < PARTIAL / 3; g++) begin
      if (g < groups) begin
        next[2*g]   = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
        next[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end
    end
    for (int r = 0; r < PARTIAL; r++) begin
      if (r >= 3 * groups && r < count) begin
        next[r-groups] = rows[r];
      end
    end
    return next;
  endfunction

  // Radix-4 Booth rows, negated on subtract. A row holds its inverted sign
  // (the -2^16 sits in the constant row) and the negate bit of the row
  // below; the top negate bit is left alone in row DIGITS.
  function automatic booth_t booth_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        subtract
  );
    booth_t      rows;
    logic [16:0] padded;
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic        carried;
    logic [16:0] magnitude;
    logic [16:0] partial;
    rows    = '0;
    padded  = {multiplier, 1'b0};
    carried = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      triplet   = padded[2*i +: 3];
      one       = triplet[1] ^ triplet[0];
      two       = (triplet[2] ^ triplet[1]) & ~one;
      negative  = triplet[2] ^ subtract;
      magnitude = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
      partial   = magnitude ^ {17{negative}};
      rows[i]   = row_t'({~partial[16], partial[15:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = carried;
      end
      carried = negative;
    end
    rows[DIGITS][LAST] = carried;
    return rows;
  endfunction

  // sign correction of sixteen rows
  function automatic row_t sign_correction();
    row_t total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total + (row_t'(2) << (16 + 2 * i));
    end
    return -total;
  endfunction

  localparam row_t SIGN_CORRECTION = sign_correction();

  // Rows of x y -/+ z w with the rounding constant. The rounding bit and
  // the two top negate bits share column 14, so their sum fills bits 15:14
  // of the constant row.
  function automatic rows_t product_rows(
    input logic [15:0] x,
    input logic [15:0] y,
    input logic [15:0] z,
    input logic [15:0] w,
    input logic        subtract
  );
    rows_t      rows;
    booth_t     first;
    booth_t     second;
    logic [1:0] low_constant;
    first        = booth_rows(x, y, 1'b0);
    second       = booth_rows(z, w, subtract);
    low_constant = 2'd1 + 2'(first[DIGITS][LAST]) + 2'(second[DIGITS][LAST]);
    for (int i = 0; i < DIGITS; i++) begin
      rows[i]        = first[i];
      rows[DIGITS+i] = second[i];
    end
    rows[PARTIAL-1] = SIGN_CORRECTION | (row_t'(low_constant) << ROUND);
    return rows;
  endfunction

  // ------------------------------------------------------------------
  // Fixed bits of the stage 1 rows
  // ------------------------------------------------------------------

  // Stage 1 stores only the row bits that vary with the operands, so that
  // no register holds a constant. They are found by running the
  // same levels on rows that mark each bit as varying or fixed.
  typedef struct packed {
    rows_t varying;
    rows_t value;
  } pattern_t;

  typedef int index_t [STAGED*WIDTH];

  function automatic pattern_t partial_pattern();
    pattern_t pattern;
    pattern = '0;
    for (int i = 0; i < DIGITS; i++) begin
      for (int p = 0; p < 2; p++) begin
        pattern.varying[p*DIGITS+i] = row_t'(17'h1ffff) << (2 * i);
        if (i > 0) begin
          pattern.varying[p*DIGITS+i][2*i-2] = 1'b1;
        end
      end
    end
    pattern.varying[PARTIAL-1] = row_t'(2'b11) << ROUND;
    pattern.value[PARTIAL-1]   = SIGN_CORRECTION;
    return pattern;
  endfunction

  function automatic pattern_t compress_pattern(input pattern_t rows, input int count, input int groups);
    pattern_t next;
    row_t     ones  [3];
    row_t     zeros [3];
    row_t     majority_one;
    row_t     majority_zero;
    next = '0;
    for (int g = 0; g < PARTIAL / 3; g++) begin
      if (g < groups) begin
        for (int k = 0; k < 3; k++) begin
          ones[k]  = ~rows.varying[3*g+k] & rows.value[3*g+k];
          zeros[k] = ~rows.varying[3*g+k] & ~rows.value[3*g+k];
        end
        majority_one        = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
        majority_zero       = (zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]);
        next.varying[2*g]   = rows.varying[3*g] | rows.varying[3*g+1] | rows.varying[3*g+2];
        next.value[2*g]     = rows.value[3*g] ^ rows.value[3*g+1] ^ rows.value[3*g+2];
        next.varying[2*g+1] = ~(majority_one | majority_zero) << 1;
        next.value[2*g+1]   = majority_one << 1;
      end
    end
    for (int r = 0; r < PARTIAL; r++) begin
      if (r >= 3 * groups && r < count) begin
        next.varying[r-groups] = rows.varying[r];
        next.value[r-groups]   = rows.value[r];
      end
    end
    return next;
  endfunction

  function automatic pattern_t first_pattern();
    pattern_t pattern;
    int       count;
    pattern = partial_pattern();
    count   = PARTIAL;
    for (int l = 0; l < LEVELS; l++) begin
      pattern = compress_pattern(pattern, count, FIRST_GROUPS[l]);
      count   = count - FIRST_GROUPS[l];
    end
    return pattern;
  endfunction

  localparam pattern_t FIRST = first_pattern();

  // position of each varying bit in the stored word
  function automatic index_t first_index();
    index_t index;
    int     position;
    position = 0;
    for (int r = 0; r < STAGED; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        index[r*WIDTH+b] = FIRST.varying[r][b] ? position : 0;
        position         = FIRST.varying[r][b] ? position + 1 : position;
      end
    end
    return index;
  endfunction

  function automatic int first_count();
    int total;
    total = 0;
    for (int r = 0; r < STAGED; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        total = FIRST.varying[r][b] ? total + 1 : total;
      end
    end
    return total;
  endfunction

  localparam index_t FIRST_INDEX = first_index();
  localparam int     STORED      = first_count();

  // ------------------------------------------------------------------
  // Stage 1: partial products, 17 rows to 8
  // ------------------------------------------------------------------

  logic [15:0] data_real;
  logic [15:0] data_imag;
  logic [15:0] coef_real;
  logic [15:0] coef_imag;

  rows_t real_rows;
  rows_t imag_rows;
  rows_t real_first;
  rows_t imag_first;

  // operands
  assign data_real = data_in[15:0];
  assign data_imag = data_in[31:16];
  assign coef_real = coef_in[15:0];
  assign coef_imag = coef_in[31:16];

  // Nine adders in four levels of 3, 3, 2 and 1 leave narrower rows to
  // register than two full levels, and fill the stage.
  always_comb begin
    real_rows  = product_rows(data_real, coef_real, data_imag, coef_imag, 1'b1);
    imag_rows  = product_rows(data_real, coef_imag, data_imag, coef_real, 1'b0);
    real_first = real_rows;
    imag_first = imag_rows;
    for (int l = 0, count = PARTIAL; l < LEVELS; l++) begin
      real_first = compress(real_first, count, FIRST_GROUPS[l]);
      imag_first = compress(imag_first, count, FIRST_GROUPS[l]);
      count      = count - FIRST_GROUPS[l];
    end
  end

  logic [STORED-1:0] mul_s1_real;
  logic [STORED-1:0] mul_s1_imag;

  always_ff @(posedge clk) begin
    for (int r = 0; r < STAGED; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        if (FIRST.varying[r][b]) begin
          mul_s1_real[FIRST_INDEX[r*WIDTH+b]] <= real_first[r][b];
          mul_s1_imag[FIRST_INDEX[r*WIDTH+b]] <= imag_first[r][b];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: 8 rows to 2, low part of the final add
  // ------------------------------------------------------------------

  rows_t real_staged;
  rows_t imag_staged;
  rows_t real_second;
  rows_t imag_second;

  // One adder a level: the six adders of a tree, deep enough that this
  // stage carries about as much logic as the others.
  always_comb begin
    real_staged = '0;
    imag_staged = '0;
    for (int r = 0; r < STAGED; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        real_staged[r][b] = FIRST.varying[r][b] ? mul_s1_real[FIRST_INDEX[r*WIDTH+b]] : FIRST.value[r][b];
        imag_staged[r][b] = FIRST.varying[r][b] ? mul_s1_imag[FIRST_INDEX[r*WIDTH+b]] : FIRST.value[r][b];
      end
    end
    real_second = real_staged;
    imag_second = imag_staged;
    for (int count = STAGED; count > 2; count--) begin
      real_second = compress(real_second, count, 1);
      imag_second = compress(imag_second, count, 1);
    end
  end

  // The final add is split at bit SPLIT and its low part done here, which
  // evens out stages 2 and 3.
  logic [SPLIT:0] real_low;
  logic [SPLIT:0] imag_low;

  assign real_low = (SPLIT+1)'(real_second[0][SPLIT-1:0]) + (SPLIT+1)'(real_second[1][SPLIT-1:0]);
  assign imag_low = (SPLIT+1)'(imag_second[0][SPLIT-1:0]) + (SPLIT+1)'(imag_second[1][SPLIT-1:0]);

  logic [HIGH-1:0]     mul_s2_real_sum;
  logic [HIGH-1:0]     mul_s2_real_carry;
  logic [SPLIT-15:0]   mul_s2_real_low;
  logic [HIGH-1:0]     mul_s2_imag_sum;
  logic [HIGH-1:0]     mul_s2_imag_carry;
  logic [SPLIT-15:0]   mul_s2_imag_low;

  always_ff @(posedge clk) begin
    mul_s2_real_sum   <= real_second[0][WIDTH-1:SPLIT];
    mul_s2_real_carry <= real_second[1][WIDTH-1:SPLIT];
    mul_s2_real_low   <= real_low[SPLIT:15];
    mul_s2_imag_sum   <= imag_second[0][WIDTH-1:SPLIT];
    mul_s2_imag_carry <= imag_second[1][WIDTH-1:SPLIT];
    mul_s2_imag_low   <= imag_low[SPLIT:15];
  end

  // ------------------------------------------------------------------
  // Stage 3: high part of the add, rounding shift, saturation
  // ------------------------------------------------------------------

  // saturation to 16 bits
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // low carry into a one-bit extension
  logic [HIGH:0] real_total;
  logic [HIGH:0] imag_total;

  assign real_total = {mul_s2_real_sum, 1'b1} + {mul_s2_real_carry, mul_s2_real_low[SPLIT-15]};
  assign imag_total = {mul_s2_imag_sum, 1'b1} + {mul_s2_imag_carry, mul_s2_imag_low[SPLIT-15]};

  logic [31:0] mul_s3_product;

  always_ff @(posedge clk) begin
    mul_s3_product <= {saturate({imag_total[HIGH:1], mul_s2_imag_low[SPLIT-16:0]}),
                       saturate({real_total[HIGH:1], mul_s2_real_low[SPLIT-16:0]})};
  end

  assign product = mul_s3_product;

endmodule

`default_nettype wire

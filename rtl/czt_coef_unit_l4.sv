// ------------------------------------------------------------------
// czt_coef_unit_l4.sv   coefficients of two lanes in turn
// ------------------------------------------------------------------

`default_nettype none

module czt_coef_unit_l4 #(
  parameter int UNIT = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lookup_next,
  input  wire         chirp_issue_next,
  input  wire         issue_valid,
  input  wire         issue_half,
  input  wire  [2:0]  issue_pass,
  input  wire  [5:0]  issue_block,
  input  wire         chirp_write_next,
  input  wire  [31:0] chirp_rate,
  input  wire  [63:0] kernel_row,
  output logic [31:0] coef
);

  localparam logic [2:0] PASS_F1 = 3'd0;
  localparam logic [2:0] PASS_F2 = 3'd1;
  localparam logic [2:0] PASS_F3 = 3'd2;
  localparam logic [2:0] PASS_I1 = 3'd3;
  localparam logic [2:0] PASS_I2 = 3'd4;
  localparam logic [2:0] PASS_I3 = 3'd5;

  // lane 2q in half 0, lane 2q + 1 in half 1
  localparam logic [8:0] EVEN_LANE = 9'(2 * UNIT);

  // Lanes 4 to 7 hold locations 256 to 511 in I3, whose writes are left
  // out, so only units 0 and 1 apply the post-chirp.
  localparam bit POST_CHIRP = UNIT < 2;

  // ------------------------------------------------------------------
  // Constant products
  // ------------------------------------------------------------------

  // four-operand sum
  function automatic logic [31:0] sum_four(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c,
    input logic [31:0] d
  );
    logic [31:0] first_sum;
    logic [31:0] first_majority;
    logic [31:0] second_sum;
    logic [31:0] second_majority;
    first_sum       = a ^ b ^ c;
    first_majority  = (a & b) | (a & c) | (b & c);
    second_sum      = first_sum ^ {first_majority[30:0], 1'b0} ^ d;
    second_majority = (first_sum & {first_majority[30:0], 1'b0}) | (first_sum & d) | ({first_majority[30:0], 1'b0} & d);
    return second_sum + {second_majority[30:0], 1'b0};
  endfunction

  // set bits, at most four
  typedef int shifts_t [4];

  function automatic shifts_t set_bits(input logic [31:0] constant);
    shifts_t shifts;
    int      count;
    shifts = '{-1, -1, -1, -1};
    count  = 0;
    for (int b = 0; b < 32; b++) begin
      if (constant[b] && count < 4) begin
        shifts[count] = b;
        count++;
      end
    end
    return shifts;
  endfunction

  function automatic logic [31:0] shifted(input logic [31:0] value, input int shift);
    return shift < 0 ? 32'd0 : value << shift;
  endfunction

  // ------------------------------------------------------------------
  // Pass and half pipeline
  // ------------------------------------------------------------------

  logic use_kernel [1:7];
  logic half_delay [1:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 1; c <= 7; c++) begin
        use_kernel[c] <= 1'b0;
      end
    end else begin
      use_kernel[1] <= issue_pass == PASS_F3;
      for (int c = 2; c <= 7; c++) begin
        use_kernel[c] <= use_kernel[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_delay[1] <= issue_half;
    for (int c = 2; c <= 7; c++) begin
      half_delay[c] <= half_delay[c-1];
    end
  end

  // ------------------------------------------------------------------
  // Lookup clock gate
  // ------------------------------------------------------------------

  // The exponent, index and lookup registers work only while a half that
  // uses the lookup is in cycles 0 to 6.
  logic lookup_clock_enable;
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_clock_enable <= 1'b0;
    end else begin
      lookup_clock_enable <= lookup_next;
    end
  end

  czt_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // ------------------------------------------------------------------
  // Cycle 1: twiddle exponent
  // ------------------------------------------------------------------

  // twiddle exponents modulo 512
  logic [8:0] lane;
  logic [8:0] block;
  logic [8:0] block_low;
  logic [8:0] block_high;
  logic [8:0] exponent;

  assign lane       = EVEN_LANE | 9'(issue_half);
  assign block      = 9'(issue_block);
  assign block_low  = 9'(issue_block[2:0]);
  assign block_high = 9'(issue_block[5:3]);

  always_comb begin
    case (issue_pass)
      PASS_F1: exponent = -(lane * block);
      PASS_F2: exponent = -((lane * block_low) << 3);
      PASS_I1: exponent = (lane * block_low) << 3;
      PASS_I2: exponent = block_high * ((lane << 3) + block_low);
      default: exponent = 9'd0;
    endcase
  end

  logic [8:0] twiddle_exponent;

  always_ff @(posedge lookup_clk) begin
    twiddle_exponent <= exponent;
  end

  // ------------------------------------------------------------------
  // Cycle 1: post-chirp accumulation, lanes 0 to 3
  // ------------------------------------------------------------------

  logic [9:0] lookup_index;

  if (POST_CHIRP) begin : g_post_chirp
    localparam int      EVEN         = 2 * UNIT;
    localparam int      ODD          = 2 * UNIT + 1;
    localparam shifts_t START_SHIFTS [2] = '{set_bits(32'(4096 * EVEN * EVEN)), set_bits(32'(4096 * ODD * ODD))};
    localparam shifts_t STEP_SHIFTS  [2] = '{set_bits(32'(128 * EVEN + 1)), set_bits(32'(128 * ODD + 1))};

    // The chirp rate copy is clocked on the edge after each chirp rate
    // write, and the post-chirp accumulators on the edge that ends each I3
    // half issue. Both enables are registered a cycle ahead, from the write
    // taken at the crossing and from the issue in the scheduler's trunk.
    logic rate_clock_enable;
    logic chirp_clock_enable;
    logic rate_clk;
    logic chirp_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rate_clock_enable  <= 1'b0;
        chirp_clock_enable <= 1'b0;
      end else begin
        rate_clock_enable  <= chirp_write_next;
        chirp_clock_enable <= chirp_issue_next;
      end
    end

    czt_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_clock_enable | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    czt_clock_gate u_chirp_gate (
      .clk         (clk),
      .enable      (chirp_clock_enable | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (chirp_clk)
    );

    // pass select
    logic use_chirp;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        use_chirp <= 1'b0;
      end else begin
        use_chirp <= issue_pass == PASS_I3;
      end
    end

    // The chirp rate comes from the register node across the block and
    // changes only on a write taken at the crossing, so a local copy is
    // registered here.
    logic [31:0] rate;

    always_ff @(posedge rate_clk) begin
      rate <= chirp_rate;
    end

    // one accumulator pair a lane, half 0 for lane 2q and half 1 for 2q + 1
    logic        chirp_issue;
    logic [31:0] start_phase [2];
    logic [31:0] start_step  [2];
    logic [31:0] chirp_phase [2];
    logic [31:0] chirp_step  [2];

    assign chirp_issue = issue_valid && issue_pass == PASS_I3;

    for (genvar e = 0; e < 2; e++) begin : g_lane
      // start values of b = 0
      assign start_phase[e] = sum_four(shifted(rate, START_SHIFTS[e][0]), shifted(rate, START_SHIFTS[e][1]),
                                       shifted(rate, START_SHIFTS[e][2]), shifted(rate, START_SHIFTS[e][3]));
      assign start_step[e]  = sum_four(shifted(rate, STEP_SHIFTS[e][0]), shifted(rate, STEP_SHIFTS[e][1]),
                                       shifted(rate, STEP_SHIFTS[e][2]), shifted(rate, STEP_SHIFTS[e][3]));

      always_ff @(posedge chirp_clk) begin
        if (chirp_issue && issue_half == 1'(e)) begin
          if (issue_block == 6'd0) begin
            chirp_phase[e] <= start_phase[e];
            chirp_step[e]  <= start_step[e];
          end else begin
            chirp_phase[e] <= chirp_phase[e] + chirp_step[e];
            chirp_step[e]  <= chirp_step[e] + (rate << 1);
          end
        end
      end
    end

    assign lookup_index = use_chirp ? chirp_phase[half_delay[1]][31:22] : {twiddle_exponent, 1'b0};

    // Every edge that changes the rate copy or an accumulator must pass
    // its gate.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        a_rate_clocked: assert (rate == chirp_rate || rate_clock_enable);
        a_chirp_clocked: assert (!chirp_issue || chirp_clock_enable);
      end
    end
  end else begin : g_twiddle_only
    // The twiddle exponent is 0 in I3, so lanes 4 to 7 take E(0) there,
    // which reaches no write.
    assign lookup_index = {twiddle_exponent, 1'b0};
  end

  // ------------------------------------------------------------------
  // Cycles 2 to 6: lookup index and its delay
  // ------------------------------------------------------------------

  logic [9:0] index_delay [2:6];

  always_ff @(posedge lookup_clk) begin
    index_delay[2] <= lookup_index;
    for (int c = 3; c <= 6; c++) begin
      index_delay[c] <= index_delay[c-1];
    end
  end

  // ------------------------------------------------------------------
  // Cycle 7: quarter-wave lookup
  // ------------------------------------------------------------------

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic        [31:0] lookup_word;

  czt_quarter_wave u_quarter_wave (
    .index  (index_delay[6]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_word <= {sine, cosine};
  end

  // ------------------------------------------------------------------
  // Cycle 8: select register
  // ------------------------------------------------------------------

  // The kernel row is held for both halves, low word for lane 2q and
  // high word for lane 2q + 1.
  logic [31:0] coef_word;

  always_ff @(posedge clk) begin
    if (use_kernel[7]) begin
      coef_word <= half_delay[7] ? kernel_row[63:32] : kernel_row[31:0];
    end else begin
      coef_word <= lookup_word;
    end
  end

  assign coef = coef_word;

endmodule

`default_nettype wire

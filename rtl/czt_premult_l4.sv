// ------------------------------------------------------------------
// czt_premult_l4.sv   chirp premultiplier with two complex products
// ------------------------------------------------------------------

`default_nettype none

module czt_premult_l4 (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          beat_valid,
  input  wire          beat_first,
  input  wire  [127:0] beat_data,
  input  wire  [31:0]  beat_theta,
  input  wire  [31:0]  chirp_rate,
  output logic         product_valid,
  output logic         product_half,
  output logic [63:0]  product_data
);

  // ------------------------------------------------------------------
  // Cycle h+2: phases
  // ------------------------------------------------------------------

  logic [127:0] phase;
  logic         phase_valid;

  czt_chirp_gen u_chirp_gen (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_theta  (beat_theta),
    .chirp_rate  (chirp_rate),
    .phase       (phase),
    .phase_valid (phase_valid)
  );

  // The phases change only with a beat, and beats come at least two
  // cycles apart, so the phases serve both lookups. Samples 1 and 3 are
  // held for the second one.
  logic [63:0] even_at_phase;
  logic [63:0] odd_at_phase;

  always_ff @(posedge clk) begin
    even_at_phase <= {beat_data[95:64], beat_data[31:0]};
    if (beat_valid) begin
      odd_at_phase <= {beat_data[127:96], beat_data[63:32]};
    end
  end

  // ------------------------------------------------------------------
  // Cycles h+3 and h+4: lookups of lanes 0 and 2, then 1 and 3
  // ------------------------------------------------------------------

  logic lookup_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_odd <= 1'b0;
    end else begin
      lookup_odd <= phase_valid;
    end
  end

  logic [63:0] lookup_word;
  logic [63:0] data_at_lookup;

  // product i takes lane 2i + half
  for (genvar i = 0; i < 2; i++) begin : g_lookup
    logic        [9:0]  index;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    assign index = lookup_odd ? phase[64*i+54 +: 10] : phase[64*i+22 +: 10];

    czt_quarter_wave u_quarter_wave (
      .index  (index),
      .cosine (cosine),
      .sine   (sine)
    );

    always_ff @(posedge clk) begin
      lookup_word[32*i +: 32]    <= {sine, cosine};
      data_at_lookup[32*i +: 32] <= lookup_odd ? odd_at_phase[32*i +: 32] : even_at_phase[32*i +: 32];
    end
  end

  // ------------------------------------------------------------------
  // Cycles h+4 to h+7: complex products, even half first
  // ------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_product
    czt_complex_mult u_complex_mult (
      .clk     (clk),
      .data_in (data_at_lookup[32*i +: 32]),
      .coef_in (lookup_word[32*i +: 32]),
      .product (product_data[32*i +: 32])
    );
  end

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  logic valid_delay [3:6];
  logic half_delay  [3:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 3; c <= 6; c++) begin
        valid_delay[c] <= 1'b0;
        half_delay[c]  <= 1'b0;
      end
    end else begin
      valid_delay[3] <= phase_valid | lookup_odd;
      half_delay[3]  <= lookup_odd;
      for (int c = 4; c <= 6; c++) begin
        valid_delay[c] <= valid_delay[c-1];
        half_delay[c]  <= half_delay[c-1];
      end
    end
  end

  assign product_valid = valid_delay[6];
  assign product_half  = half_delay[6];

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // A beat in the cycle after another would change the phases under the
  // odd lookup.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_beat_spacing: assert (!(beat_valid && phase_valid));
    end
  end

endmodule

`default_nettype wire

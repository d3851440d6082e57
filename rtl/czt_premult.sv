// ------------------------------------------------------------------
// czt_premult.sv   chirp premultiplier of four samples per beat
// ------------------------------------------------------------------

`default_nettype none

module czt_premult (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          beat_valid,
  input  wire          beat_first,
  input  wire  [127:0] beat_data,
  input  wire  [31:0]  beat_theta,
  input  wire  [31:0]  chirp_rate,
  output logic         product_valid,
  output logic [127:0] product_data
);

  // ------------------------------------------------------------------
  // Cycle h+2: phases
  // ------------------------------------------------------------------

  logic [127:0] phase;
  logic         phase_valid;
  logic [127:0] data_at_phase;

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

  always_ff @(posedge clk) begin
    data_at_phase <= beat_data;
  end

  // ------------------------------------------------------------------
  // Cycle h+3: quarter-wave lookups
  // ------------------------------------------------------------------

  logic [127:0] lookup_word;
  logic [127:0] data_at_lookup;

  for (genvar i = 0; i < 4; i++) begin : g_lookup
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    czt_quarter_wave u_quarter_wave (
      .index  (phase[32*i+22 +: 10]),
      .cosine (cosine),
      .sine   (sine)
    );

    always_ff @(posedge clk) begin
      lookup_word[32*i +: 32] <= {sine, cosine};
    end
  end

  always_ff @(posedge clk) begin
    data_at_lookup <= data_at_phase;
  end

  // ------------------------------------------------------------------
  // Cycles h+4 to h+6: complex products
  // ------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_product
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 3; c <= 6; c++) begin
        valid_delay[c] <= 1'b0;
      end
    end else begin
      valid_delay[3] <= phase_valid;
      for (int c = 4; c <= 6; c++) begin
        valid_delay[c] <= valid_delay[c-1];
      end
    end
  end

  assign product_valid = valid_delay[6];

endmodule

`default_nettype wire

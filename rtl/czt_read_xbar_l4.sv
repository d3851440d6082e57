// ------------------------------------------------------------------
// czt_read_xbar_l4.sv   bank-to-lane rotation of half a butterfly
// ------------------------------------------------------------------

module czt_read_xbar_l4 (
  input  logic         clk,
  input  logic [1:0]   centre_clk,
  input  logic [255:0] bank_data,
  input  logic [63:0]  product_data,
  input  logic [7:0]   select_product,
  input  logic [11:0]  rotation,
  input  logic         half,
  output logic [127:0] lane_data
);

  // ------------------------------------------------------------------
  // Centre wire stage, cycle 3
  // ------------------------------------------------------------------

  // The premultiplier gives lanes h and 2 + h of the first pass, whose
  // rotation is taken as 0, so product word k / 2 enters position k.
  // Positions 4 to 7 are the zero padding. A half uses the positions of
  // one parity only, so each parity has a clock of its own. The stage is a
  // packed array, since an array written on two clocks reads as a memory.
  logic [7:0][31:0] centre;

  for (genvar k = 0; k < 8; k++) begin : g_centre
    always_ff @(posedge centre_clk[k % 2]) begin
      if (!select_product[k]) begin
        centre[k] <= bank_data[32*k +: 32];
      end else if (k < 4) begin
        centre[k] <= product_data[32*(k/2) +: 32];
      end else begin
        centre[k] <= 32'h0000_0000;
      end
    end
  end

  // ------------------------------------------------------------------
  // Rotation stage, cycle 4
  // ------------------------------------------------------------------

  // Lane port q takes lane 2q + h from position (2q + h + r) mod 8.
  logic [2:0] source [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      source[q] = 3'(2 * q) + 3'(half) + rotation[3*q +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      lane_data[32*q +: 32] <= centre[source[q]];
    end
  end

endmodule

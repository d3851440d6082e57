// ------------------------------------------------------------------
// czt_read_xbar.sv   bank-to-lane rotation with centre wire stage
// ------------------------------------------------------------------

module czt_read_xbar (
  input  logic         clk,
  input  logic [255:0] bank_data,
  input  logic [127:0] product_data,
  input  logic [7:0]   select_product,
  input  logic [23:0]  rotation,
  output logic [255:0] lane_data
);

  // ------------------------------------------------------------------
  // Centre wire stage, cycle 3
  // ------------------------------------------------------------------

  // The premultiplier products enter in lane order for the first pass,
  // and its rotation is taken as 0; positions 4 to 7 are the zero padding.
  logic [31:0] centre [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!select_product[k]) begin
        centre[k] <= bank_data[32*k +: 32];
      end else if (k < 4) begin
        centre[k] <= product_data[32*k +: 32];
      end else begin
        centre[k] <= 32'h0000_0000;
      end
    end
  end

  // ------------------------------------------------------------------
  // Rotation stage, cycle 4
  // ------------------------------------------------------------------

  // Lane l takes position (l + r) mod 8.
  logic [2:0] source [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      source[l] = 3'(l) + rotation[3*l +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_data[32*l +: 32] <= centre[source[l]];
    end
  end

endmodule

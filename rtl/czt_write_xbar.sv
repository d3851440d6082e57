// ------------------------------------------------------------------
// czt_write_xbar.sv   lane-to-bank rotation
// ------------------------------------------------------------------

module czt_write_xbar (
  input  logic         clk,
  input  logic [255:0] lane_data,
  input  logic [23:0]  rotation,
  output logic [255:0] bank_data
);

  // Bank k takes lane (k - r) mod 8.
  logic [2:0] source [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      source[k] = 3'(k) - rotation[3*k +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_data[32*k +: 32] <= lane_data[32*source[k] +: 32];
    end
  end

endmodule

// ------------------------------------------------------------------
// czt_write_xbar.sv   lane-to-bank rotation
// ------------------------------------------------------------------

module czt_write_xbar (
  input  logic         clk,
  input  logic [255:0] lane_data,
  input  logic [23:0]  rotation,
  output logic [255:0] bank_data
);

  logic [31:0] lane [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane[l] = lane_data[32*l +: 32];
    end
  end

  // Bank k takes lane (k - r) mod 8.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_data[32*k +: 32] <= lane[3'(k - 32'(rotation[3*k +: 3]))];
    end
  end

endmodule

// ------------------------------------------------------------------
// czt_write_xbar_l4.sv   lane-to-bank rotation of half a butterfly
// ------------------------------------------------------------------

module czt_write_xbar_l4 (
  input  logic [1:0]   bank_clk,
  input  logic [127:0] lane_data,
  input  logic [23:0]  rotation,
  output logic [255:0] bank_data
);

  // Bank k takes lane (k - r) mod 8, which lies on lane port
  // ((k - r) mod 8) / 2 in the half that writes the bank. In the other
  // half the bank keeps its word, because each parity of banks has a
  // clock of its own that passes only the half that writes it.
  logic [2:0] source [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      source[k] = 3'(k) - rotation[3*k +: 3];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_ff @(posedge bank_clk[k % 2]) begin
      bank_data[32*k +: 32] <= lane_data[32*source[k][2:1] +: 32];
    end
  end

endmodule

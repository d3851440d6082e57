// ------------------------------------------------------------------
// clock_gate_cell.sv   latch clock gate model for the unit benches
// ------------------------------------------------------------------

/* verilator lint_off DECLFILENAME */
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
/* verilator lint_on DECLFILENAME */

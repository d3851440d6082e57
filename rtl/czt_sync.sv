// ------------------------------------------------------------------
// czt_sync.sv   two-stage synchronizer for levels and toggles
// ------------------------------------------------------------------

module czt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Each bit is a synchronizer of its own: a bus may carry only
  // independent levels or toggles, not a binary value.
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule

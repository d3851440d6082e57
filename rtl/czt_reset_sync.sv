// ------------------------------------------------------------------
// czt_reset_sync.sv   reset synchronizer with scan bypass
// ------------------------------------------------------------------

module czt_reset_sync #(
  parameter bit ASYNC_ASSERT = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      // ring domain: cleared by the pin, released on clk
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sync_stage1 <= 1'b0;
          sync_stage2 <= 1'b0;
        end else begin
          sync_stage1 <= 1'b1;
          sync_stage2 <= sync_stage1;
        end
      end
    end else begin : g_sync_assert
      // Radar domain: assertion and release both follow clk, because its
      // registers drive SRAM pins.
      always_ff @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
      end
    end
  endgenerate

  // shift bypass
  assign rst_n_out = scan_mode ? rst_n : sync_stage2;

endmodule

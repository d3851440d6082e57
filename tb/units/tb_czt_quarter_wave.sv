// ------------------------------------------------------------------
// tb_czt_quarter_wave.sv   every index against the reference table
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_quarter_wave;

  logic [43:0]        vectors [2048];
  logic [9:0]         index;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [31:0]        expected;
  int                 count;
  int                 passed;
  int                 failed;

  czt_quarter_wave dut (
    .index  (index),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    $readmemh("quarter_wave.hex", vectors);
    count  = int'(vectors[0]);
    passed = 0;
    failed = 0;
    for (int i = 1; i <= count; i++) begin
      index    = vectors[i][9:0];
      expected = vectors[i][41:10];
      #1;
      if ({sine, cosine} === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("index %0d: got %h, expected %h", index, {sine, cosine}, expected);
        end
      end
    end
    $display("tb_czt_quarter_wave: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_czt_quarter_wave failed");
    end
    $finish;
  end

endmodule

`default_nettype wire

// ------------------------------------------------------------------
// tb_czt_butterfly_l4.sv   butterfly halves against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_butterfly_l4;

  localparam int LATENCY = 4;
  localparam int DEPTH   = 1 << 16;

  logic [130:0] stimulus [DEPTH];
  logic [128:0] expected [DEPTH];
  logic         clk;
  logic         valid;
  logic         half;
  logic         inverse;
  logic [127:0] points;
  logic [127:0] result;
  logic [128:0] entry;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  czt_butterfly_l4 dut (
    .clk     (clk),
    .valid   (valid),
    .half    (half),
    .inverse (inverse),
    .points  (points),
    .result  (result)
  );

  initial begin
    $readmemh("butterfly_l4_stimulus.hex", stimulus);
    $readmemh("butterfly_l4_expected.hex", expected);
    count = int'(stimulus[0]);
    if (count >= DEPTH || int'(expected[0]) != count) begin
      $fatal(1, "%0d stimulus lines and %0d expected lines", count, int'(expected[0]));
    end
    cycle  = 0;
    passed = 0;
    failed = 0;
    valid  = 1'b0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus, one half or idle cycle per line
  always @(posedge clk) begin
    valid <= 1'b0;
    if (cycle < count) begin
      {valid, half, inverse, points} <= stimulus[cycle+1];
    end
    cycle <= cycle + 1;
  end

  // four outputs of each half, LATENCY cycles later
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      entry = expected[cycle-LATENCY];
      if (entry[128]) begin
        if (result === entry[127:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $error("line %0d: %h\n  got      %h\n  expected %h", cycle - LATENCY - 1,
                   stimulus[cycle-LATENCY], result, entry[127:0]);
          end
        end
      end
    end
    if (cycle == count + LATENCY) begin
      $display("tb_czt_butterfly_l4: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) begin
        $fatal(1, "tb_czt_butterfly_l4 failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

// ------------------------------------------------------------------
// tb_czt_butterfly.sv   pipelined butterflies against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_butterfly;

  localparam int LATENCY = 3;

  logic [515:0] vectors [1 << 15];
  logic         clk;
  logic         inverse;
  logic [255:0] points;
  logic [255:0] result;
  logic [515:0] vector;
  int          count;
  int          cycle;
  int          passed;
  int          failed;

  czt_butterfly dut (
    .clk     (clk),
    .inverse (inverse),
    .points  (points),
    .result  (result)
  );

  initial begin
    $readmemh("butterfly.hex", vectors);
    count  = int'(vectors[0]);
    if (count >= 1 << 15) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = 0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus, one butterfly per cycle
  always @(posedge clk) begin
    if (cycle < count) begin
      points  <= vectors[cycle+1][255:0];
      inverse <= vectors[cycle+1][256];
    end
    cycle <= cycle + 1;
  end

  // check, LATENCY cycles later
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      vector = vectors[cycle-LATENCY];
      if (result === vector[515:260]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("vector %0d: inverse %b points %h\n  got      %h\n  expected %h",
                 cycle - LATENCY - 1, vector[256], vector[255:0], result, vector[515:260]);
        end
      end
    end
    if (cycle == count + LATENCY) begin
      $display("tb_czt_butterfly: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != count) begin
        $fatal(1, "tb_czt_butterfly failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

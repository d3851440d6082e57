// ------------------------------------------------------------------
// tb_czt_complex_mult.sv   pipelined products against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_complex_mult;

  localparam int LATENCY = 3;

  logic [95:0] vectors [1 << 16];
  logic        clk;
  logic [31:0] data_in;
  logic [31:0] coef_in;
  logic [31:0] product;
  logic [95:0] vector;
  int          count;
  int          cycle;
  int          passed;
  int          failed;

  czt_complex_mult dut (
    .clk     (clk),
    .data_in (data_in),
    .coef_in (coef_in),
    .product (product)
  );

  initial begin
    $readmemh("complex_mult.hex", vectors);
    count  = int'(vectors[0]);
    if (count >= 1 << 16) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = 0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus, one vector per cycle
  always @(posedge clk) begin
    if (cycle < count) begin
      data_in <= vectors[cycle+1][31:0];
      coef_in <= vectors[cycle+1][63:32];
    end
    cycle <= cycle + 1;
  end

  // check, LATENCY cycles later
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      vector = vectors[cycle-LATENCY];
      if (product === vector[95:64]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("vector %0d: data %h coef %h, got %h, expected %h",
                 cycle - LATENCY - 1, vector[31:0], vector[63:32], product, vector[95:64]);
        end
      end
    end
    if (cycle == count + LATENCY) begin
      $display("tb_czt_complex_mult: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != count) begin
        $fatal(1, "tb_czt_complex_mult failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

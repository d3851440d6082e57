// ------------------------------------------------------------------
// tb_czt_premult_l4.sv   product halves against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_premult_l4;

  localparam int LATENCY = 5;
  localparam int DEPTH   = 1 << 16;

  logic [195:0] stimulus [DEPTH];
  logic [63:0]  expected [DEPTH];
  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic [31:0]  beat_theta;
  logic [31:0]  chirp_rate;
  logic [127:0] beat_data;
  logic [63:0]  product_data;
  logic         product_valid;
  logic         product_half;
  logic         even_due;
  logic         odd_due;
  int           count;
  int           cycle;
  int           half;
  int           passed;
  int           failed;

  // Clock gate as in the engine: a beat keeps the unit clocked through the
  // cycle after its odd half, and a new chirp rate gets one edge.
  logic        gated_clk;
  logic        gate_enable;
  logic        gate_latch;
  logic [5:0]  beat_history;
  logic [31:0] chirp_seen;

  always @(posedge clk) begin
    beat_history <= {beat_history[4:0], beat_valid === 1'b1};
    chirp_seen   <= chirp_rate;
  end

  assign gate_enable = beat_valid === 1'b1 || beat_history != 6'd0 || chirp_seen !== chirp_rate || rst_n !== 1'b1;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gated_clk = clk & gate_latch;

  czt_premult_l4 dut (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_theta    (beat_theta),
    .chirp_rate    (chirp_rate),
    .product_valid (product_valid),
    .product_half  (product_half),
    .product_data  (product_data)
  );

  initial begin
    $readmemh("premult_l4_stimulus.hex", stimulus);
    $readmemh("premult_l4_expected.hex", expected);
    count  = int'(stimulus[0]);
    if (count >= DEPTH) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = -4;
    half   = 0;
    passed = 0;
    failed = 0;
    clk          = 1'b0;
    beat_history = 6'd0;
    forever #5 clk = ~clk;
  end

  // stimulus, one cycle per line, after a reset
  always @(posedge clk) begin
    rst_n      <= cycle >= 0;
    beat_valid <= 1'b0;
    beat_first <= 1'b0;
    if (cycle >= 0 && cycle < count) begin
      {chirp_rate, beat_valid, beat_first, beat_theta, beat_data} <= stimulus[cycle+1][193:0];
    end
    cycle <= cycle + 1;
  end

  // even half LATENCY cycles after each beat, odd half one cycle later
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY + 1) begin
      even_due = cycle <= count + LATENCY && stimulus[cycle-LATENCY][161];
      odd_due  = cycle > LATENCY + 1 && stimulus[cycle-LATENCY-1][161];
      if (product_valid !== (even_due || odd_due) || (product_valid && product_half !== odd_due)) begin
        failed++;
        $error("cycle %0d: product_valid %b, product_half %b, expected %b and %b", cycle - LATENCY - 1,
               product_valid, product_half, even_due || odd_due, odd_due);
      end else if (product_valid) begin
        if (product_data === expected[half+1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $error("half %0d: got %h, expected %h", half, product_data, expected[half+1]);
          end
        end
        half++;
      end
    end
    if (cycle == count + LATENCY + 1) begin
      if (half != int'(expected[0])) begin
        failed++;
        $error("%0d halves seen, %0d expected", half, int'(expected[0]));
      end
      $display("tb_czt_premult_l4: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) begin
        $fatal(1, "tb_czt_premult_l4 failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

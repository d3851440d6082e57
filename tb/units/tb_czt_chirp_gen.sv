// ------------------------------------------------------------------
// tb_czt_chirp_gen.sv   beat phases against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_chirp_gen;

  localparam int LATENCY = 1;
  localparam int DEPTH   = 1 << 16;

  logic [195:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic         beat_first;
  logic [31:0]  beat_theta;
  logic [31:0]  chirp_rate;
  logic [127:0] beat_data;
  logic [127:0] phase;
  logic         phase_valid;
  int           count;
  int           cycle;
  int           beat;
  int           passed;
  int           failed;

  // Clock gate as in the engine: a beat keeps the unit clocked through the
  // cycle after its output, and a new chirp rate gets one edge.
  logic        gated_clk;
  logic        gate_enable;
  logic        gate_latch;
  logic [4:0]  beat_history;
  logic [31:0] chirp_seen;

  always @(posedge clk) begin
    beat_history <= {beat_history[3:0], beat_valid === 1'b1};
    chirp_seen   <= chirp_rate;
  end

  assign gate_enable = beat_valid === 1'b1 || beat_history != 5'd0 || chirp_seen !== chirp_rate || rst_n !== 1'b1;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gated_clk = clk & gate_latch;

  czt_chirp_gen dut (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_theta  (beat_theta),
    .chirp_rate  (chirp_rate),
    .phase       (phase),
    .phase_valid (phase_valid)
  );


  initial begin
    $readmemh("chirp_stimulus.hex", stimulus);
    $readmemh("chirp_expected.hex", expected);
    count  = int'(stimulus[0]);
    if (count >= DEPTH) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = -4;
    beat   = 0;
    passed = 0;
    failed = 0;
    clk          = 1'b0;
    beat_history = 5'd0;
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

  // valid exactly LATENCY cycles after each beat, phases in beat order
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      if (phase_valid !== stimulus[cycle-LATENCY][161]) begin
        failed++;
        $error("cycle %0d: phase_valid %b, expected %b", cycle - LATENCY - 1, phase_valid,
               stimulus[cycle-LATENCY][161]);
      end else if (phase_valid) begin
        if (phase === expected[beat+1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $error("beat %0d: got %h, expected %h", beat, phase, expected[beat+1]);
          end
        end
        beat++;
      end
    end
    if (cycle == count + LATENCY) begin
      if (beat != int'(expected[0])) begin
        failed++;
        $error("%0d beats seen, %0d expected", beat, int'(expected[0]));
      end
      $display("tb_czt_chirp_gen: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) begin
        $fatal(1, "tb_czt_chirp_gen failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

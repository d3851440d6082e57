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
  logic         even_clk;
  logic         odd_clk;
  logic         join_clk;
  logic         total_clk;
  logic         upper_clk;
  logic         valid;
  logic         half;
  logic         inverse;
  logic [127:0] points;
  logic [127:0] result;
  logic [128:0] entry;
  logic [3:1]   odd_delay;
  logic [4:0]   half_enable;
  logic [4:0]   half_clk;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  // ------------------------------------------------------------------
  // Half clocks
  // ------------------------------------------------------------------

  // Each gate passes the edges that the top's enable gives its group. Lane
  // ports 2 and 3 of the output take the edges that load the even and the
  // odd outputs of every butterfly, since the unit sees no pass.
  always @(posedge clk) begin
    odd_delay <= {odd_delay[2:1], valid && half};
  end

  always_comb begin
    half_enable[0] = valid && !half;
    half_enable[1] = valid && half;
    half_enable[2] = odd_delay[1];
    half_enable[3] = odd_delay[2];
    half_enable[4] = odd_delay[2] || odd_delay[3];
  end

  for (genvar g = 0; g < 5; g++) begin : g_gate
    sg13g2_slgcp_1 u_gate (
      .GCLK (half_clk[g]),
      .GATE (half_enable[g]),
      .CLK  (clk),
      .SCE  (1'b0)
    );
  end

`ifdef UNIT_BAD_GATE
  // bad input: the even terms load on every edge
  assign even_clk = clk;
`else
  assign even_clk = half_clk[0];
`endif
  assign odd_clk   = half_clk[1];
  assign join_clk  = half_clk[2];
  assign total_clk = half_clk[3];
  assign upper_clk = half_clk[4];

  czt_butterfly_l4 dut (
    .clk       (clk),
    .even_clk  (even_clk),
    .odd_clk   (odd_clk),
    .join_clk  (join_clk),
    .total_clk (total_clk),
    .upper_clk (upper_clk),
    .valid     (valid),
    .half      (half),
    .inverse   (inverse),
    .points    (points),
    .result    (result)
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
    valid     = 1'b0;
    odd_delay = '0;
    clk       = 1'b0;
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

// ------------------------------------------------------------------
// tb_czt_read_xbar_l4.sv   lane words of each half against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_read_xbar_l4;

  localparam int LATENCY = 2;
  localparam int DEPTH   = 1 << 16;

  logic [340:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  logic         clk;
  logic [255:0] bank_data;
  logic [63:0]  product_data;
  logic [7:0]   select_product;
  logic [11:0]  rotation;
  logic         half;
  logic [127:0] lane_data;
  logic [12:0]  next_rotation;
  logic [1:0]   centre_enable;
  logic [1:0]   centre_clk;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  // ------------------------------------------------------------------
  // Centre clocks
  // ------------------------------------------------------------------

  // The centre positions of parity p load only on the edge that takes the
  // bank words of a half of parity (r + h) mod 2 = p. The first pass's
  // product words come at rotation 0.
  assign next_rotation = stimulus[cycle+1][332:320];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    sg13g2_slgcp_1 u_gate (
      .GCLK (centre_clk[p]),
`ifdef UNIT_BAD_GATE
      // bad input: each parity takes the other's halves
      .GATE (centre_enable[1-p]),
`else
      .GATE (centre_enable[p]),
`endif
      .CLK  (clk),
      .SCE  (1'b0)
    );
  end

  czt_read_xbar_l4 dut (
    .clk            (clk),
    .centre_clk     (centre_clk),
    .bank_data      (bank_data),
    .product_data   (product_data),
    .select_product (select_product),
    .rotation       (rotation),
    .half           (half),
    .lane_data      (lane_data)
  );

  initial begin
    $readmemh("read_xbar_l4_stimulus.hex", stimulus);
    $readmemh("read_xbar_l4_expected.hex", expected);
    count = int'(stimulus[0]);
    if (count >= DEPTH) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = 0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  // bank words of line i in cycle 2, its rotation and half in cycle 3
  always @(posedge clk) begin
    centre_enable <= 2'b00;
    if (cycle < count) begin
      {select_product, product_data, bank_data} <= {stimulus[cycle+1][340:333], stimulus[cycle+1][319:0]};
      centre_enable                             <= 2'b01 << (next_rotation[12] ^ next_rotation[0]);
    end else begin
      select_product <= 8'h00;
      bank_data      <= {8{32'hdead_beef}};
    end
    if (cycle >= 1 && cycle <= count) begin
      {half, rotation} <= stimulus[cycle][332:320];
    end
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      if (lane_data === expected[cycle-LATENCY]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("line %0d: %h\n  got      %h\n  expected %h", cycle - LATENCY - 1,
                 stimulus[cycle-LATENCY], lane_data, expected[cycle-LATENCY]);
        end
      end
    end
    if (cycle == count + LATENCY) begin
      $display("tb_czt_read_xbar_l4: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != count) begin
        $fatal(1, "tb_czt_read_xbar_l4 failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

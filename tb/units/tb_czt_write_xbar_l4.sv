// ------------------------------------------------------------------
// tb_czt_write_xbar_l4.sv   bank words of each half against the model
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_write_xbar_l4;

  localparam int LATENCY = 1;
  localparam int DEPTH   = 1 << 16;

  logic [151:0] stimulus [DEPTH];
  logic [263:0] expected [DEPTH];
  logic         clk;
  logic [127:0] lane_data;
  logic [23:0]  rotation;
  logic [255:0] bank_data;
  logic [255:0] mask;
  logic [255:0] previous;
  logic [263:0] entry;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_clk;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  // ------------------------------------------------------------------
  // Bank clocks
  // ------------------------------------------------------------------

  // The banks of parity p load only on the edge that ends a half writing
  // banks of that parity, as the top's bank enables give it.
  for (genvar p = 0; p < 2; p++) begin : g_parity
    sg13g2_slgcp_1 u_gate (
      .GCLK (bank_clk[p]),
`ifdef UNIT_BAD_GATE
      // bad input: both parities load on every edge
      .GATE (1'b1),
`else
      .GATE (bank_enable[p]),
`endif
      .CLK  (clk),
      .SCE  (1'b0)
    );
  end

  czt_write_xbar_l4 dut (
    .bank_clk  (bank_clk),
    .lane_data (lane_data),
    .rotation  (rotation),
    .bank_data (bank_data)
  );

  initial begin
    $readmemh("write_xbar_l4_stimulus.hex", stimulus);
    $readmemh("write_xbar_l4_expected.hex", expected);
    count = int'(stimulus[0]);
    if (count >= DEPTH) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    for (int i = 1; i <= count; i++) begin
      if (expected[i][263:256] != 8'h55 && expected[i][263:256] != 8'haa) begin
        $fatal(1, "line %0d writes banks %b, not one parity", i - 1, expected[i][263:256]);
      end
    end
    cycle  = 0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    bank_enable <= 2'b00;
    if (cycle < count) begin
      {rotation, lane_data} <= stimulus[cycle+1];
      bank_enable           <= (expected[cycle+1][263:256] & 8'haa) != 0 ? 2'b10 : 2'b01;
    end
    cycle <= cycle + 1;
  end

  // The four banks that the half writes take their lanes, and the other
  // four keep the words that they held.
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      entry = expected[cycle-LATENCY];
      for (int k = 0; k < 8; k++) begin
        mask[32*k +: 32] = {32{entry[256+k]}};
      end
      if ((bank_data & mask) === entry[255:0] && (bank_data & ~mask) === (previous & ~mask)) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("line %0d: %h\n  got      %h\n  expected %h", cycle - LATENCY - 1,
                 stimulus[cycle-LATENCY], bank_data, entry[255:0] | (previous & ~mask));
        end
      end
    end
    previous = bank_data;
    if (cycle == count + LATENCY) begin
      $display("tb_czt_write_xbar_l4: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != count) begin
        $fatal(1, "tb_czt_write_xbar_l4 failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

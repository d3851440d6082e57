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
  logic [263:0] entry;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  czt_write_xbar_l4 dut (
    .clk       (clk),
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
    cycle  = 0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    if (cycle < count) begin
      {rotation, lane_data} <= stimulus[cycle+1];
    end
    cycle <= cycle + 1;
  end

  // only the four banks that the half writes are compared
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      entry = expected[cycle-LATENCY];
      for (int k = 0; k < 8; k++) begin
        mask[32*k +: 32] = {32{entry[256+k]}};
      end
      if ((bank_data & mask) === entry[255:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $error("line %0d: %h\n  got      %h\n  expected %h", cycle - LATENCY - 1,
                 stimulus[cycle-LATENCY], bank_data & mask, entry[255:0]);
        end
      end
    end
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

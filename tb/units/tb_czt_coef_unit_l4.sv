// ------------------------------------------------------------------
// tb_czt_coef_unit_l4.sv   four units over pass sequences in halves
// ------------------------------------------------------------------

`default_nettype none

module tb_czt_coef_unit_l4;

  localparam int LATENCY = 8;
  localparam int KERNEL  = 7;
  localparam int DEPTH   = 1 << 17;

  logic [43:0]  stimulus [DEPTH];
  logic [255:0] kernels  [DEPTH];
  logic [131:0] expected [DEPTH];
  logic         clk;
  logic         rst_n;
  logic         chirp_issue_next;
  logic         issue_valid;
  logic         issue_half;
  logic [2:0]   issue_pass;
  logic [5:0]   issue_block;
  logic         chirp_write_next;
  logic [31:0]  chirp_rate;
  logic [255:0] kernel_row;
  logic [127:0] coef;
  logic [1:0]   lookup_next;
  logic [131:0] entry;
  int           count;
  int           cycle;
  int           passed;
  int           failed;

  for (genvar q = 0; q < 4; q++) begin : g_unit
    czt_coef_unit_l4 #(
      .UNIT (q)
    ) dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .lookup_next      (lookup_next[q / 2]),
      .chirp_issue_next (chirp_issue_next),
      .issue_valid      (issue_valid),
      .issue_half       (issue_half),
      .issue_pass       (issue_pass),
      .issue_block      (issue_block),
      .chirp_write_next (chirp_write_next),
      .chirp_rate       (chirp_rate),
      .kernel_row       (kernel_row[64*q +: 64]),
      .coef             (coef[32*q +: 32])
    );
  end

  initial begin
    $readmemh("coef_l4_stimulus.hex", stimulus);
    $readmemh("coef_l4_kernel.hex", kernels);
    $readmemh("coef_l4_expected.hex", expected);
    count  = int'(stimulus[0]);
    if (count >= DEPTH) begin
      $fatal(1, "%0d vectors do not fit", count);
    end
    cycle  = -4;
    for (int c = 0; c < 7; c++) begin
      lookup_line[c] = 0;
    end
    word_line    = 0;
    upper_enable = 1'b0;
    passed = 0;
    failed = 0;
    clk    = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus: half issue in cycle 0, kernel rows in cycle 7, after a reset
  // that ends a cycle ahead of the first issue
  always @(posedge clk) begin
    rst_n       <= cycle >= -1;
    issue_valid <= 1'b0;
    if (cycle < 0) begin
      chirp_rate <= stimulus[1][42:11];
    end
    if (cycle >= 0 && cycle < count) begin
      {chirp_rate, issue_valid, issue_half, issue_pass, issue_block} <= stimulus[cycle+1][42:0];
    end
    // the chirp rate writes and I3 issues a cycle ahead, as the crossing
    // and the scheduler give them
    chirp_write_next <= 1'b0;
    chirp_issue_next <= 1'b0;
    if (cycle >= -1 && cycle + 1 < count) begin
      chirp_write_next <= cycle >= 0 && stimulus[cycle+2][42:11] != stimulus[cycle+1][42:11];
      chirp_issue_next <= stimulus[cycle+2][10] && stimulus[cycle+2][8:6] == 3'd5;
    end
    if (cycle >= KERNEL && cycle < count + KERNEL) begin
      kernel_row <= kernels[cycle+1-KERNEL];
    end else begin
      kernel_row <= {8{32'hdead_beef}};
    end
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Lookup enables
  // ------------------------------------------------------------------

  // A half issued in cycle i runs its lookup on the edges that end cycles
  // i to i + 6, so the enable of the next cycle covers the halves issued
  // from five cycles back to one ahead. F3 takes the kernel instead, and
  // units 2 and 3 also skip I3.
  function automatic logic [1:0] lookup_use(input int line);
    logic [2:0] code;
    if (line < 1 || line > count || !stimulus[line][10]) begin
      return 2'b00;
    end
    code = stimulus[line][8:6];
    return {code != 3'd2 && code != 3'd5, code != 3'd2};
  endfunction

  always @(posedge clk) begin
    logic [1:0] uses;
    uses = 2'b00;
    for (int i = cycle - 4; i <= cycle + 2; i++) begin
`ifdef UNIT_BAD_GATE
      // bad input: the enable a cycle late
      uses |= lookup_use(i - 1);
`else
      uses |= lookup_use(i);
`endif
    end
    lookup_next <= uses;
  end

  // ------------------------------------------------------------------
  // Stale lookups of units 2 and 3 in I3
  // ------------------------------------------------------------------

  // Units 2 and 3 keep their lookup shut in I3 and give whatever word its
  // pipeline last moved out, which no write takes. The line of each stage
  // is followed on the edges that their gate passes, so that these words
  // are still compared: a half of F3 or I3 left exponent 0, and an idle
  // line or the reset an unknown word.
  int   lookup_line [7];
  int   word_line;
  logic upper_enable;

  always @(posedge clk) begin
    if (!rst_n || upper_enable) begin
      lookup_line[0] <= cycle >= 1 && cycle <= count ? cycle : 0;
      for (int c = 1; c < 7; c++) begin
        lookup_line[c] <= lookup_line[c-1];
      end
    end
    upper_enable <= rst_n && lookup_next[1];
    word_line    <= lookup_line[6];
  end

  function automatic logic [63:0] upper_expected(input int line);
    logic [2:0] code;
    if (line < 1 || line > count || !stimulus[line][10]) begin
      return coef[127:64];
    end
    code = stimulus[line][8:6];
    if (code == 3'd2 || code >= 3'd5) begin
      return {2{32'h0000_7fff}};
    end
    return expected[line][127:64];
  endfunction

  // check valid halves, LATENCY cycles later
  always @(negedge clk) begin
    if (cycle > LATENCY && cycle <= count + LATENCY) begin
      entry = expected[cycle-LATENCY];
      if (stimulus[cycle-LATENCY][8:6] == 3'd5) begin
        entry[127:64] = upper_expected(word_line);
      end
      if (entry[128]) begin
        if (coef === entry[127:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $error("half issue %0d (%h): got %h, expected %h", cycle - LATENCY - 1,
                   stimulus[cycle-LATENCY][42:0], coef, entry[127:0]);
          end
        end
      end
    end
    if (cycle == count + LATENCY) begin
      $display("tb_czt_coef_unit_l4: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) begin
        $fatal(1, "tb_czt_coef_unit_l4 failed");
      end
      $finish;
    end
  end

endmodule

`default_nettype wire

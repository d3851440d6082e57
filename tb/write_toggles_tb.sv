// ------------------------------------------------------------------
// write_toggles_tb.sv   write data toggles by written and unwritten words
// ------------------------------------------------------------------

`timescale 1ns/1ps

module write_toggles_tb;

  czt_engine_l4_tb u_bench ();

  localparam int BANKS = 8;

  // Window of sign-off's power check: after the edge that takes TLAST
  // FIRST_TLAST up to the edge that takes TLAST LAST_TLAST
  localparam int FIRST_TLAST = 1;
  localparam int LAST_TLAST  = 18;

  int     tlasts = 0;
  bit     counting = 1'b0;
  longint cycles = 0;

  // Toggles of the crossbar's bank registers and of the port B data
  // registers, and the words loaded, each by written (1) and unwritten (0)
  longint crossbar_toggles [BANKS][2];
  longint crossbar_words   [BANKS][2];
  longint data_toggles     [BANKS][2];
  longint data_words       [BANKS][2];

  initial
    for (int k = 0; k < BANKS; k++)
      for (int w = 0; w < 2; w++) begin
        crossbar_toggles[k][w] = 0;
        crossbar_words[k][w]   = 0;
        data_toggles[k][w]     = 0;
        data_words[k][w]       = 0;
      end

  always @(posedge u_bench.clk) begin
    if (u_bench.dut.m_axis_tvalid === 1'b1 && u_bench.dut.m_axis_tready === 1'b1 &&
        u_bench.dut.m_axis_tlast === 1'b1) begin
      tlasts++;
      if (tlasts == FIRST_TLAST) counting = 1'b1;
    end
    if (counting) cycles++;
  end

  always @(negedge u_bench.clk)
    if (tlasts >= LAST_TLAST) counting = 1'b0;

  // ----------------------------------------------------------------
  // Crossbar bank registers and port B data registers
  // ----------------------------------------------------------------
  // Each always block reads the registers before the edge updates them, so
  // it sees the word loaded at the previous edge. The crossbar's word is
  // written when the bank's write enable is high as the pin registers take
  // it, and the pin registers' word when their enable came up with it.
  // The crossbar's bank registers load only on the edges that their
  // parity's gate passes, so a crossbar word counts only after such an edge.
  // The gate's edge is noted at the falling edge, away from the rising edge
  // at which both clocks change.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [31:0] crossbar_last;
    logic [31:0] data_last;
    bit          crossbar_pulse  = 1'b0;
    bit          crossbar_loaded = 1'b0;

    always @(posedge u_bench.dut.u_write_xbar.bank_clk[k % 2])
      crossbar_pulse = 1'b1;

    always @(negedge u_bench.clk) begin
      crossbar_loaded = crossbar_pulse;
      crossbar_pulse  = 1'b0;
    end

    always @(posedge u_bench.clk) begin
      logic [31:0] word;
      word = u_bench.dut.u_write_xbar.bank_data[32*k +: 32];
      if (crossbar_loaded) begin
        if (counting && !$isunknown(word) && !$isunknown(crossbar_last)) begin
          crossbar_toggles[k][u_bench.dut.g_work_bank[k].u_work_bank.write_enable] += $countones(word ^ crossbar_last);
          crossbar_words[k][u_bench.dut.g_work_bank[k].u_work_bank.write_enable]++;
        end
        crossbar_last = word;
      end
    end

    always @(posedge u_bench.dut.g_work_bank[k].u_work_bank.port_b_clk) begin
      logic [31:0] word;
      word = u_bench.dut.g_work_bank[k].u_work_bank.b_data;
      if (counting && !$isunknown(word) && !$isunknown(data_last)) begin
        data_toggles[k][u_bench.dut.g_work_bank[k].u_work_bank.b_enable] += $countones(word ^ data_last);
        data_words[k][u_bench.dut.g_work_bank[k].u_work_bank.b_enable]++;
      end
      data_last = word;
    end
  end

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------
  final begin
    $display("TOGGLES window TLAST %0d to %0d, %0d clk cycles", FIRST_TLAST, tlasts < LAST_TLAST ? tlasts : LAST_TLAST,
             cycles);
    for (int k = 0; k < BANKS; k++)
      $display("TOGGLES bank %0d crossbar written %0d words %0d toggles unwritten %0d words %0d toggles data written %0d words %0d toggles unwritten %0d words %0d toggles",
               k, crossbar_words[k][1], crossbar_toggles[k][1], crossbar_words[k][0], crossbar_toggles[k][0],
               data_words[k][1], data_toggles[k][1], data_words[k][0], data_toggles[k][0]);
  end

endmodule

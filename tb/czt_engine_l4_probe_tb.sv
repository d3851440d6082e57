// ------------------------------------------------------------------
// czt_engine_l4_probe_tb.sv   macro and clock gate activity at four lanes
// ------------------------------------------------------------------

`timescale 1ns/1ps

module czt_engine_l4_probe_tb;

  // five passes of two halves on four banks each, the drain on four banks
  // a beat
  localparam int PORT_A_READS  = 5 * 64 * 2 * 4 + 64 * 4;
  // six passes likewise, but I3 writes only lanes 0 to 3, one bank in each
  // half, since its locations 256 to 511 are never read
  localparam int PORT_B_WRITES = 5 * 64 * 2 * 4 + 64 * 2 * 2;
  // every kernel bank once in each F3 butterfly, its row held for the odd half
  localparam int KERNEL_READS  = 64 * 4;
  localparam int KERNEL_WRITES = 512;
  localparam int KERNEL_BANKS  = 4;
  // the edge that loads a kernel write at the pins and the two after it
  localparam int WRITE_EDGES   = 3;
  localparam int SHIFT_EDGES   = 16;
  localparam int IDLE_EDGES    = 32;

  // clock gate groups: instance name, description and count
  localparam int    GROUPS = 10;
  localparam string GATE_INSTANCE [GROUPS] = '{"u_datapath_gate", "u_premult_gate", "u_port_a_gate",
                                              "u_port_b_gate", "u_interface_gate", "u_reorder_gate",
                                              "u_kernel_word_gate", "u_rate_gate", "u_chirp_gate",
                                              "u_input_gate"};
  localparam string GATE_GROUP    [GROUPS] = '{"data path", "premultiplier", "working bank port A",
                                              "working bank port B", "kernel bank interface",
                                              "output reorder", "kernel word", "chirp rate copy",
                                              "post-chirp accumulator", "input register"};
  // the post-chirp lanes 0 to 3 lie in coefficient units 0 and 1
  localparam int    GATE_COUNT    [GROUPS] = '{1, 1, 8, 8, 4, 1, 1, 2, 2, 1};
  localparam int    GATES                  = 29;

  czt_engine_l4_tb u_bench ();

  // ================================================================
  // Probe counts
  // ================================================================

  longint port_a_reads  = 0;
  longint port_b_writes = 0;
  longint kernel_reads  = 0;
  longint kernel_writes = 0;
  longint bank_writes   [KERNEL_BANKS];
  longint bank_edges    [KERNEL_BANKS];
  bit     load_window   = 1'b0;
  int     gate_probes   [GROUPS + 1];
  longint shift_edges   [GROUPS + 1];
  bit     shift_window  = 1'b0;
  longint idle_edges    [GROUPS + 1];
  bit     idle_window   = 1'b0;
  longint span_edges    [GROUPS + 1];
  longint span_clocks   = 0;

  int     spans_checked = 0;
  int     loads_checked = 0;
  bit     shift_checked = 1'b0;
  int     idle_checked  = 0;

  initial begin
    for (int g = 0; g <= GROUPS; g++) begin
      gate_probes[g] = 0;
      shift_edges[g] = 0;
      idle_edges[g]  = 0;
      span_edges[g]  = 0;
    end
    for (int b = 0; b < KERNEL_BANKS; b++) begin
      bank_writes[b] = 0;
      bank_edges[b]  = 0;
    end
  end

  // ================================================================
  // Clock gate groups
  // ================================================================

  // A gate belongs to the group whose instance name its path holds; a
  // gate of no group counts in the extra group GROUPS and fails the count.
  function automatic int gate_group(input string path);
    for (int g = 0; g < GROUPS; g++) begin
      string name;
      name = {GATE_INSTANCE[g], "."};
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return g;
    end
    return GROUPS;
  endfunction

  // Kernel bank of an instance path, or -1 outside the kernel banks
  function automatic int kernel_bank(input string path);
    string name;
    byte   digit;
    name = "g_kernel_bank[";
    for (int i = 0; i + name.len() < path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) begin
        digit = path[i + name.len()];
        if (digit >= "0" && digit < "0" + KERNEL_BANKS)
          return digit - "0";
      end
    return -1;
  endfunction

  function automatic bit gates_found(input string when);
    gates_found = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      if (gate_probes[g] != GATE_COUNT[g]) begin
        u_bench.fail($sformatf("%s: %0d %s clock gates found, %0d expected", when, gate_probes[g],
                               GATE_GROUP[g], GATE_COUNT[g]));
        gates_found = 1'b0;
      end
    if (gate_probes[GROUPS] != 0) begin
      u_bench.fail($sformatf("%s: %0d clock gates of no group found", when, gate_probes[GROUPS]));
      gates_found = 1'b0;
    end
  endfunction

  // ================================================================
  // Window spans
  // ================================================================

  longint port_a_mark;
  longint port_b_mark;
  longint kernel_read_mark;
  longint window_mark;

  always @(u_bench.span_opened) begin
    port_a_mark      = port_a_reads;
    port_b_mark      = port_b_writes;
    kernel_read_mark = kernel_reads;
    window_mark      = u_bench.out_windows;
    span_clocks      = 0;
    for (int g = 0; g <= GROUPS; g++)
      span_edges[g] = 0;
  end

  always @(posedge u_bench.clk)
    span_clocks++;

  always @(u_bench.span_closed) begin
    longint windows;
    windows = u_bench.out_windows - window_mark;
    if (port_a_reads - port_a_mark != windows * PORT_A_READS)
      u_bench.fail($sformatf("%s: %0d working bank reads for %0d windows, %0d expected",
                             u_bench.span_name, port_a_reads - port_a_mark, windows,
                             windows * PORT_A_READS));
    if (port_b_writes - port_b_mark != windows * PORT_B_WRITES)
      u_bench.fail($sformatf("%s: %0d working bank writes for %0d windows, %0d expected",
                             u_bench.span_name, port_b_writes - port_b_mark, windows,
                             windows * PORT_B_WRITES));
    if (kernel_reads - kernel_read_mark != windows * KERNEL_READS)
      u_bench.fail($sformatf("%s: %0d kernel bank reads for %0d windows, %0d expected",
                             u_bench.span_name, kernel_reads - kernel_read_mark, windows,
                             windows * KERNEL_READS));
    for (int g = 0; g < GROUPS; g++)
      if (span_clocks > 0 && GATE_COUNT[g] > 0)
        $display("[probes] %s: %s clock gates open %0.1f%% of %0d clk edges", u_bench.span_name,
                 GATE_GROUP[g], 100.0 * span_edges[g] / (span_clocks * GATE_COUNT[g]), span_clocks);
    spans_checked++;
  end

  // ================================================================
  // Kernel loads
  // ================================================================

  longint kernel_write_mark;

  always @(u_bench.load_started) begin
    kernel_write_mark = kernel_writes;
    for (int b = 0; b < KERNEL_BANKS; b++) begin
      bank_writes[b] = 0;
      bank_edges[b]  = 0;
    end
    load_window = 1'b1;
  end

  // The engine is idle during a load, so a bank's interface gate opens for
  // the writes to that bank alone.
  always @(u_bench.load_finished) begin
    load_window = 1'b0;
    if (kernel_writes - kernel_write_mark != KERNEL_WRITES)
      u_bench.fail($sformatf("%s: %0d kernel bank writes, %0d expected", u_bench.load_name,
                             kernel_writes - kernel_write_mark, KERNEL_WRITES));
    for (int b = 0; b < KERNEL_BANKS; b++)
      if (bank_writes[b] != KERNEL_WRITES / KERNEL_BANKS)
        u_bench.fail($sformatf("%s: %0d writes to kernel bank %0d, %0d expected", u_bench.load_name,
                               bank_writes[b], b, KERNEL_WRITES / KERNEL_BANKS));
      else if (bank_edges[b] != WRITE_EDGES * bank_writes[b])
        u_bench.fail($sformatf("%s: %0d edges of the kernel bank %0d interface clock gate for %0d writes to its bank, %0d expected",
                               u_bench.load_name, bank_edges[b], b, bank_writes[b], WRITE_EDGES * bank_writes[b]));
    loads_checked++;
  end

  // ================================================================
  // Shift mode
  // ================================================================

  // The ring run opens its first span right after its bring-up, with the
  // engine idle. Shift mode is then held for the count while the run's
  // register accesses go on, which is safe on the RTL alone: it has no
  // scan chains, and its reset synchronizers pass the reset inputs, which
  // are high.
  initial begin : shift_mode
    @(u_bench.span_opened);
    if (u_bench.test_name == "ring") begin
      @(negedge u_bench.clk);
      force u_bench.scan_mode = 1'b1;
      force u_bench.scan_en   = 1'b1;
      repeat (2) @(negedge u_bench.clk);
      for (int g = 0; g <= GROUPS; g++)
        shift_edges[g] = 0;
      shift_window = 1'b1;
      repeat (SHIFT_EDGES) @(negedge u_bench.clk);
      shift_window = 1'b0;
      release u_bench.scan_mode;
      release u_bench.scan_en;
      if (gates_found("shift mode"))
        for (int g = 0; g < GROUPS; g++)
          if (shift_edges[g] != GATE_COUNT[g] * SHIFT_EDGES)
            u_bench.fail($sformatf("shift mode: %0d edges of the %s clock gates over %0d clk edges, %0d expected",
                                   shift_edges[g], GATE_GROUP[g], SHIFT_EDGES, GATE_COUNT[g] * SHIFT_EDGES));
      shift_checked = 1'b1;
    end
  end

  // ================================================================
  // Idle clock gates
  // ================================================================

  // A lone window of the latency run is followed by at least 50 clk edges
  // with no beat offered, no chirp rate change and no register write, so
  // every gate of every group must stay shut over the first IDLE_EDGES of
  // them: no butterfly, drain, kernel read, kernel write, I3 issue or input
  // beat is under way.
  always @(u_bench.span_closed) begin
    if (u_bench.test_name == "latency") begin
      @(negedge u_bench.clk);
      for (int g = 0; g <= GROUPS; g++)
        idle_edges[g] = 0;
      idle_window = 1'b1;
      repeat (IDLE_EDGES) @(negedge u_bench.clk);
      idle_window = 1'b0;
      if (gates_found($sformatf("idle after %s", u_bench.span_name)))
        for (int g = 0; g < GROUPS; g++)
          if (idle_edges[g] != 0)
            u_bench.fail($sformatf("idle after %s: %0d edges of the %s clock gates over %0d clk edges, none expected",
                                   u_bench.span_name, idle_edges[g], GATE_GROUP[g], IDLE_EDGES));
      idle_checked++;
    end
  end

  // ================================================================
  // Pass codes of the window slots
  // ================================================================

  // A slot's code may change only at the edge after an end of pass of its
  // window (to the following pass), at the edge that commits a new window
  // to it (to F1) and at a reset edge (to F1), and each of these edges must
  // leave that value. The scheduler's registers and its choice are read on
  // the falling edge, where they have settled, and judged at the next one.
  localparam int         SLOTS   = 4;
  localparam logic [2:0] CODE_F1 = 3'd0;

  longint     code_ends    = 0;
  longint     code_windows = 0;
  longint     code_resets  = 0;
  bit         code_armed   = 1'b0;
  logic [2:0] code_before  [SLOTS];
  bit         reset_edge;
  bit         end_edge;
  logic [1:0] end_slot;
  logic [2:0] end_pass_code;
  bit         commit_edge;
  logic [1:0] commit_slot;

  always @(negedge u_bench.clk) begin
    logic [2:0] code [SLOTS];
    logic [2:0] expected;
    string      cause;

    for (int s = 0; s < SLOTS; s++)
      code[s] = u_bench.dut.u_bank_sched.slot_pass[s];

    if (code_armed || reset_edge)
      for (int s = 0; s < SLOTS; s++) begin
        cause = "";
        if (reset_edge) begin
          expected = CODE_F1;
          cause    = "a reset";
        end else if (commit_edge && commit_slot == s) begin
          expected = CODE_F1;
          cause    = "a new window";
        end else if (end_edge && end_slot == s) begin
          // codes run F1 to I3 and then the drain
          expected = end_pass_code + 3'd1;
          cause    = $sformatf("the end of pass %0d", end_pass_code);
        end

        if (cause == "" && code[s] !== code_before[s])
          u_bench.fail($sformatf("pass code of slot %0d changed from %0d to %0d with no end of pass, new window or reset",
                                 s, code_before[s], code[s]));
        else if (cause != "" && code[s] !== expected)
          u_bench.fail($sformatf("pass code of slot %0d is %0d after %s, %0d expected", s, code[s], cause,
                                 expected));
        else if (code[s] !== code_before[s]) begin
          if (reset_edge)
            code_resets++;
          else if (cause == "a new window")
            code_windows++;
          else
            code_ends++;
        end
      end

    reset_edge    = u_bench.dut.u_bank_sched.rst_n === 1'b0;
    // even half of butterfly 63 in the issue register
    end_edge      = u_bench.dut.u_bank_sched.issue_valid === 1'b1 && u_bench.dut.u_bank_sched.issue_half === 1'b0
                    && u_bench.dut.u_bank_sched.issue_block === 6'd63;
    end_slot      = u_bench.dut.u_bank_sched.issue_slot;
    end_pass_code = u_bench.dut.u_bank_sched.issue_pass;
    commit_edge   = u_bench.dut.u_bank_sched.commit === 1'b1;
    commit_slot   = u_bench.dut.u_bank_sched.free_slot;
    code_armed    = u_bench.dut.u_bank_sched.rst_n === 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      code_before[s] = code[s];
      if ($isunknown(code[s]))
        code_armed = 1'b0;
    end
  end

  // ================================================================
  // Verdict
  // ================================================================

  // A run whose checks never came round fails, so that a span, load or
  // shift step lost from the stimulus cannot pass unnoticed.
  final begin
    bit failed;
    bit reset_run;
    failed    = 1'b0;
    reset_run = u_bench.test_name inside {"radar_reset", "ring_reset", "resets_together"};
    if (loads_checked == 0) begin
      $display("PROBES FAIL [%s] no kernel load judged", u_bench.test_name);
      failed = 1'b1;
    end
    if (!reset_run && spans_checked == 0) begin
      $display("PROBES FAIL [%s] no window span judged", u_bench.test_name);
      failed = 1'b1;
    end
    if (u_bench.test_name == "ring" && !shift_checked) begin
      $display("PROBES FAIL [%s] shift mode not judged", u_bench.test_name);
      failed = 1'b1;
    end
    if (u_bench.test_name == "latency" && idle_checked != spans_checked) begin
      $display("PROBES FAIL [%s] %0d of %0d idle stretches judged", u_bench.test_name, idle_checked, spans_checked);
      failed = 1'b1;
    end
    if (code_ends == 0 || code_windows == 0) begin
      $display("PROBES FAIL [%s] pass codes judged at %0d ends of passes and %0d new windows", u_bench.test_name,
               code_ends, code_windows);
      failed = 1'b1;
    end
    $display("[probes] pass code changes: %0d at ends of passes, %0d at new windows, %0d at resets",
             code_ends, code_windows, code_resets);
    if (!failed)
      $display("PROBES PASS [%s] window spans %0d, kernel loads %0d, shift mode %s, idle stretches %0d, pass code changes %0d",
               u_bench.test_name, spans_checked, loads_checked, shift_checked ? "judged" : "not run",
               idle_checked, code_ends + code_windows + code_resets);
  end

endmodule

// ================================================================
// Probes bound into the macros and the clock gate cell
// ================================================================

// The probes bind by module name and count into the bench above, so
// they hold for the RTL alone: a netlist keeps the macros, but synthesis
// may add clock gates of its own.
module czt_work_bank_probe_l4 (
  input wire A_CLK,
  input wire A_MEN,
  input wire B_CLK,
  input wire B_MEN
);
  always @(posedge A_CLK)
    if (A_MEN === 1'b1) czt_engine_l4_probe_tb.port_a_reads++;

  always @(posedge B_CLK)
    if (B_MEN === 1'b1) czt_engine_l4_probe_tb.port_b_writes++;
endmodule

module czt_kernel_bank_probe_l4 (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN
);
  int bank;

  initial bank = czt_engine_l4_probe_tb.kernel_bank($sformatf("%m"));

  always @(posedge A_CLK)
    if (A_MEN === 1'b1) begin
      if (A_WEN === 1'b1) czt_engine_l4_probe_tb.kernel_writes++;
      else                czt_engine_l4_probe_tb.kernel_reads++;
      if (A_WEN === 1'b1 && czt_engine_l4_probe_tb.load_window && bank >= 0)
        czt_engine_l4_probe_tb.bank_writes[bank]++;
    end
endmodule

module czt_clock_gate_probe_l4 (
  input wire GCLK
);
  int group;
  int bank;

  // Only the interface gates are counted by kernel bank.
  initial begin
    group = czt_engine_l4_probe_tb.gate_group($sformatf("%m"));
    bank  = -1;
    if (group < czt_engine_l4_probe_tb.GROUPS && czt_engine_l4_probe_tb.GATE_INSTANCE[group] == "u_interface_gate")
      bank = czt_engine_l4_probe_tb.kernel_bank($sformatf("%m"));
    czt_engine_l4_probe_tb.gate_probes[group]++;
  end

  always @(posedge GCLK) begin
    czt_engine_l4_probe_tb.span_edges[group]++;
    if (czt_engine_l4_probe_tb.shift_window) czt_engine_l4_probe_tb.shift_edges[group]++;
    if (czt_engine_l4_probe_tb.idle_window)  czt_engine_l4_probe_tb.idle_edges[group]++;
    if (czt_engine_l4_probe_tb.load_window && bank >= 0) czt_engine_l4_probe_tb.bank_edges[bank]++;
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist czt_work_bank_probe_l4   u_work_bank_probe   (.A_CLK(A_CLK), .A_MEN(A_MEN),
                                                                                    .B_CLK(B_CLK), .B_MEN(B_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist  czt_kernel_bank_probe_l4 u_kernel_bank_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN));
bind sg13g2_slgcp_1                  czt_clock_gate_probe_l4  u_clock_gate_probe  (.GCLK(GCLK));

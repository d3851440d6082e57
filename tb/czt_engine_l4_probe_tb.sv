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
  localparam int    GROUPS = 20;
  localparam string GATE_INSTANCE [GROUPS] = '{"u_datapath_gate", "u_premult_gate", "u_port_a_gate",
                                              "u_port_b_gate", "u_interface_gate", "u_reorder_gate",
                                              "u_kernel_word_gate", "u_rate_gate", "u_chirp_gate",
                                              "u_input_gate", "u_even_gate", "u_odd_gate", "u_join_gate",
                                              "u_total_gate", "u_centre_gate", "u_bank_gate",
                                              "u_product_gate", "u_lookup_gate", "u_pass_gate",
                                              "u_result_gate"};
  localparam string GATE_GROUP    [GROUPS] = '{"data path", "premultiplier", "working bank port A",
                                              "working bank port B", "kernel bank interface",
                                              "output reorder", "kernel word", "chirp rate copy",
                                              "post-chirp accumulator", "input register",
                                              "butterfly even term", "butterfly odd term",
                                              "butterfly join", "butterfly odd total",
                                              "read crossbar centre", "write crossbar bank",
                                              "held multiplier", "coefficient lookup", "pass code",
                                              "output lanes 4 to 7"};
  // the post-chirp lanes 0 to 3 lie in coefficient units 0 and 1
  localparam int    GATE_COUNT    [GROUPS] = '{1, 1, 8, 8, 4, 1, 1, 2, 2, 1, 1, 1, 1, 1, 2, 2, 2, 4, 1, 1};
  localparam int    GATES                  = 45;

  // power recovery gates, judged one by one
  localparam int         RECOVERY_GATES = 16;
  localparam int         EVEN_GATE      = 0;
  localparam int         ODD_GATE       = 1;
  localparam int         JOIN_GATE      = 2;
  localparam int         TOTAL_GATE     = 3;
  localparam int         CENTRE_GATE    = 4;
  localparam int         BANK_GATE      = 6;
  localparam int         PRODUCT_GATE   = 8;
  localparam int         LOOKUP_GATE    = 10;
  localparam int         PASS_GATE      = 14;
  localparam int         RESULT_GATE    = 15;
  localparam int         PASS_EDGES     = 13;
  localparam int         HISTORY        = 14;
  localparam logic [2:0] CODE_F3        = 3'd2;
  localparam logic [2:0] CODE_I3        = 3'd5;
  localparam string      PASS_NAME [8]  = '{"F1", "F2", "F3", "I1", "I2", "I3", "drain", "code 7"};

  localparam string RECOVERY_PATH [RECOVERY_GATES] = '{"u_even_gate", "u_odd_gate", "u_join_gate", "u_total_gate",
                                                      "g_parity[0].u_centre_gate", "g_parity[1].u_centre_gate",
                                                      "g_parity[0].u_bank_gate", "g_parity[1].u_bank_gate",
                                                      "g_lane[2].g_held.u_product_gate",
                                                      "g_lane[3].g_held.u_product_gate",
                                                      "g_lane[0].u_coef_unit.u_lookup_gate",
                                                      "g_lane[1].u_coef_unit.u_lookup_gate",
                                                      "g_lane[2].u_coef_unit.u_lookup_gate",
                                                      "g_lane[3].u_coef_unit.u_lookup_gate",
                                                      "u_bank_sched.u_pass_gate", "u_result_gate"};
  localparam string RECOVERY_NAME [RECOVERY_GATES] = '{"butterfly even term", "butterfly odd term", "butterfly join",
                                                      "butterfly odd total", "read crossbar centre parity 0",
                                                      "read crossbar centre parity 1", "write crossbar bank parity 0",
                                                      "write crossbar bank parity 1", "held multiplier 2",
                                                      "held multiplier 3", "coefficient lookup unit 0",
                                                      "coefficient lookup unit 1", "coefficient lookup unit 2",
                                                      "coefficient lookup unit 3", "pass code",
                                                      "output lanes 4 to 7"};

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
  int     recovery_probes [RECOVERY_GATES];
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
    for (int g = 0; g < RECOVERY_GATES; g++)
      recovery_probes[g] = 0;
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
    for (int g = 0; g < RECOVERY_GATES; g++)
      if (recovery_probes[g] != 1) begin
        u_bench.fail($sformatf("%s: %s clock gate found %0d times", when, RECOVERY_PATH[g], recovery_probes[g]));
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
  // Power recovery gates, edge by edge
  // ================================================================

  // edges in a lone window, whose passes each issue 128 halves back to back
  localparam int LONE_HALF_EDGES    = 6 * 64;
  localparam int LONE_RESULT_EDGES  = 5 * 128;
  localparam int LONE_PRODUCT_EDGES = 5 * (128 + 2);
  localparam int LONE_LOOKUP_EDGES  [2] = '{5 * (128 + 6), 4 * (128 + 6)};

  typedef struct {
    bit         valid;
    logic [2:0] pass;
    logic [5:0] block;
    logic       half;
  } issued_t;

  issued_t    issued           [HISTORY];
  logic [4:0] code_seen;
  int         code_left        = 0;
  bit         recovery_armed   = 1'b0;
  bit         edge_judged      = 1'b0;
  bit         edge_counted     = 1'b0;
  bit         edge_expected    [RECOVERY_GATES];
  int         edge_cause       [RECOVERY_GATES];
  issued_t    edge_half        [RECOVERY_GATES];
  int         recovery_pulses  [RECOVERY_GATES];
  longint     recovery_extra   [RECOVERY_GATES];
  longint     recovery_missed  [RECOVERY_GATES];
  longint     recovery_edges   [RECOVERY_GATES];
  longint     recovery_marks   [RECOVERY_GATES];
  longint     recovery_judged  = 0;
  longint     recovery_clocks  = 0;
  longint     recovery_mark    = 0;
  longint     code_changes     = 0;
  longint     code_mark        = 0;
  int         lone_checked     = 0;
  int         halves_checked   = 0;

  // cumulative counts at each output TLAST of the workload run
  longint     tlast_clocks     [$];
  longint     tlast_gate_edges [$];

  initial
    for (int g = 0; g < RECOVERY_GATES; g++) begin
      recovery_pulses[g] = 0;
      recovery_extra[g]  = 0;
      recovery_missed[g] = 0;
      recovery_edges[g]  = 0;
      recovery_marks[g]  = 0;
    end

  function automatic int index_after(input string path, input string name);
    byte digit;
    for (int i = 0; i + name.len() < path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) begin
        digit = path[i + name.len()];
        if (digit >= "0" && digit <= "9")
          return digit - "0";
      end
    return -1;
  endfunction

  // Gate of an instance path, or -1 for a gate of another group
  function automatic int recovery_gate(input string path);
    int group;
    int unit;
    group = gate_group(path);
    if (group >= GROUPS)
      return -1;
    case (GATE_INSTANCE[group])
      "u_even_gate":    return EVEN_GATE;
      "u_odd_gate":     return ODD_GATE;
      "u_join_gate":    return JOIN_GATE;
      "u_total_gate":   return TOTAL_GATE;
      "u_pass_gate":    return PASS_GATE;
      "u_result_gate":  return RESULT_GATE;
      "u_centre_gate":  begin unit = index_after(path, "g_parity["); return unit inside {[0:1]} ? CENTRE_GATE + unit : -1; end
      "u_bank_gate":    begin unit = index_after(path, "g_parity["); return unit inside {[0:1]} ? BANK_GATE + unit : -1; end
      "u_product_gate": begin unit = index_after(path, "g_lane[");   return unit inside {[2:3]} ? PRODUCT_GATE + unit - 2 : -1; end
      "u_lookup_gate":  begin unit = index_after(path, "g_lane[");   return unit inside {[0:3]} ? LOOKUP_GATE + unit : -1; end
      default:          return -1;
    endcase
  endfunction

  // Lane l of butterfly b lies in bank (l + r) mod 8 with r = b div 8 +
  // b mod 8, and half h holds the lanes of parity h. The first pass enters
  // the centre stage at rotation 0.
  function automatic bit write_parity(input issued_t half);
    return half.block[3] ^ half.block[0] ^ half.half;
  endfunction

  function automatic bit read_parity(input issued_t half);
    return (half.pass == CODE_F1) ? half.half : write_parity(half);
  endfunction

  function automatic void needs(input int gate, input int cause);
    edge_expected[gate] = 1'b1;
    edge_cause[gate]    = cause;
    if (cause >= 0)
      edge_half[gate] = issued[cause];
  endfunction

  function automatic string edge_reason(input int gate);
    issued_t half;
    half = edge_half[gate];
    case (edge_cause[gate])
      -1:      return "an edge after a pass code change or reset";
      -2:      return "a reset edge";
      -3:      return "a shift mode edge";
      default: return $sformatf("the edge that starts cycle %0d of %s butterfly %0d, %s half", edge_cause[gate] - 1,
                                PASS_NAME[half.pass], half.block, half.half ? "odd" : "even");
    endcase
  endfunction

  // Each power recovery gate must pass exactly the edges on which its
  // registers load, and every edge in reset and in shift mode. The loads
  // follow from the launch cycles of the four-lane pipeline and from the
  // halves that use each group, not from the gate enables: the even or odd
  // terms on the edge that starts cycle 5 of their half, the join and the
  // odd totals on cycles 6 and 7 of the odd half, the centre stage on cycle
  // 3 and the write crossbar on cycle 12 of a half whose banks have the
  // gate's parity, multipliers 2 and 3 on cycles 9 to 11 of a half outside
  // I3, the outputs of lanes 4 to 7 on cycle 8 of a half outside I3, a
  // lookup on cycles 1 to 7 of a half outside F3 (and outside I3 for units
  // 2 and 3), and the pass code copies on the 13 edges after the
  // issue register's pass or slot code changes or a reset. The halves are
  // taken from the issue register, which holds each in cycle -2, and the
  // butterfly's input must show the same half in cycle 4.
  //
  // The scheduler's registers are read at the rising edge, before they
  // load, which gives the values that the gate latches hold at that edge.
  always @(posedge u_bench.clk) begin
    bit         in_reset;
    bit         shifting;
    logic [4:0] code;

    in_reset = u_bench.dut.core_rst_n !== 1'b1;
    shifting = u_bench.scan_en === 1'b1;
    code     = {u_bench.dut.u_bank_sched.issue_pass, u_bench.dut.u_bank_sched.issue_slot};

    for (int k = HISTORY - 1; k > 0; k--)
      issued[k] = issued[k - 1];
    issued[0].valid = u_bench.dut.u_bank_sched.issue_valid === 1'b1;
    issued[0].pass  = u_bench.dut.u_bank_sched.issue_pass;
    issued[0].block = u_bench.dut.u_bank_sched.issue_block;
    issued[0].half  = u_bench.dut.u_bank_sched.issue_half;

    if (recovery_armed && !in_reset) begin
      if (u_bench.dut.u_butterfly.valid !== issued[6].valid
          || (issued[6].valid && u_bench.dut.u_butterfly.half !== issued[6].half))
        u_bench.fail($sformatf("butterfly input valid %b half %b, but the issue register gave valid %b half %b six cycles before",
                               u_bench.dut.u_butterfly.valid, u_bench.dut.u_butterfly.half, issued[6].valid,
                               issued[6].half));
      else if (issued[6].valid)
        halves_checked++;
    end

    // the code changed at the edge before this one
    if (code !== code_seen) begin
      code_left = PASS_EDGES;
      if (recovery_armed && !in_reset)
        code_changes++;
    end
    code_seen = code;

    for (int g = 0; g < RECOVERY_GATES; g++) begin
      edge_expected[g] = 1'b0;
      edge_cause[g]    = 0;
    end

    if (issued[6].valid)
      needs(issued[6].half ? ODD_GATE : EVEN_GATE, 6);
    if (issued[7].valid && issued[7].half)
      needs(JOIN_GATE, 7);
    if (issued[8].valid && issued[8].half)
      needs(TOTAL_GATE, 8);
    if (issued[4].valid)
      needs(CENTRE_GATE + read_parity(issued[4]), 4);
    if (issued[13].valid)
      needs(BANK_GATE + write_parity(issued[13]), 13);
    for (int k = 10; k <= 12; k++)
      if (issued[k].valid && issued[k].pass != CODE_I3) begin
        needs(PRODUCT_GATE, k);
        needs(PRODUCT_GATE + 1, k);
      end
    if (issued[9].valid && issued[9].pass != CODE_I3)
      needs(RESULT_GATE, 9);
    for (int k = 2; k <= 8; k++)
      if (issued[k].valid && issued[k].pass != CODE_F3) begin
        needs(LOOKUP_GATE, k);
        needs(LOOKUP_GATE + 1, k);
        if (issued[k].pass != CODE_I3) begin
          needs(LOOKUP_GATE + 2, k);
          needs(LOOKUP_GATE + 3, k);
        end
      end
    if (code_left > 0) begin
      needs(PASS_GATE, -1);
      code_left--;
    end

    if (in_reset || shifting)
      for (int g = 0; g < RECOVERY_GATES; g++)
        needs(g, in_reset ? -2 : -3);

    edge_judged  = recovery_armed;
    edge_counted = recovery_armed && !in_reset && !shifting;

    // A reset clears the pipeline, and the 13 edges after it flush the
    // pass code copies.
    if (in_reset && u_bench.dut.core_rst_n === 1'b0) begin
      for (int k = 0; k < HISTORY; k++)
        issued[k].valid = 1'b0;
      code_left      = PASS_EDGES;
      recovery_armed = 1'b1;
    end

    if (u_bench.test_name == "workload" && u_bench.m_axis_tvalid === 1'b1 && u_bench.m_axis_tready === 1'b1
        && u_bench.m_axis_tlast === 1'b1) begin
      tlast_clocks.push_back(recovery_clocks);
      for (int g = 0; g < RECOVERY_GATES; g++)
        tlast_gate_edges.push_back(recovery_edges[g]);
    end
  end

  // The first extra and the first missing edge of each gate are reported,
  // and all are counted for the verdict.
  always @(negedge u_bench.clk) begin
    if (edge_judged) begin
      recovery_judged++;
      for (int g = 0; g < RECOVERY_GATES; g++)
        if (recovery_pulses[g] > 1)
          u_bench.fail($sformatf("%s clock gate gave %0d pulses in one clk cycle", RECOVERY_NAME[g],
                                 recovery_pulses[g]));
        else if (recovery_pulses[g] == 1 && !edge_expected[g]) begin
          if (recovery_extra[g] == 0)
            u_bench.fail($sformatf("%s clock gate passed an edge with nothing to load", RECOVERY_NAME[g]));
          recovery_extra[g]++;
        end else if (recovery_pulses[g] == 0 && edge_expected[g]) begin
          if (recovery_missed[g] == 0)
            u_bench.fail($sformatf("%s clock gate shut at %s", RECOVERY_NAME[g], edge_reason(g)));
          recovery_missed[g]++;
        end
    end
    if (edge_counted) begin
      recovery_clocks++;
      for (int g = 0; g < RECOVERY_GATES; g++)
        recovery_edges[g] += recovery_pulses[g];
    end
    for (int g = 0; g < RECOVERY_GATES; g++)
      recovery_pulses[g] = 0;
  end

  // counts by span, reset and shift edges left out
  always @(u_bench.span_opened) begin
    recovery_mark = recovery_clocks;
    code_mark     = code_changes;
    for (int g = 0; g < RECOVERY_GATES; g++)
      recovery_marks[g] = recovery_edges[g];
  end

  // Every window loads each half register and each parity of both
  // crossbars once a butterfly, and the outputs of lanes 4 to 7 once a half
  // of its five passes before I3, in any schedule. A lone window also gives
  // the multiplier and lookup counts, and each of its 5 or 6 pass code
  // changes (the first F1 after reset keeps the reset code) opens 13 edges.
  always @(u_bench.span_closed) begin
    longint windows;
    longint clocks;
    longint edges   [RECOVERY_GATES];
    longint changes;
    bit     lone;
    windows = u_bench.out_windows - window_mark;
    clocks  = recovery_clocks - recovery_mark;
    changes = code_changes - code_mark;
    lone    = u_bench.span_name.len() > 11 && u_bench.span_name.substr(0, 10) == "lone window";
    for (int g = 0; g < RECOVERY_GATES; g++)
      edges[g] = recovery_edges[g] - recovery_marks[g];

    for (int g = EVEN_GATE; g <= BANK_GATE + 1; g++)
      if (edges[g] != windows * LONE_HALF_EDGES)
        u_bench.fail($sformatf("%s: %0d edges of the %s clock gate for %0d windows, %0d expected", u_bench.span_name,
                               edges[g], RECOVERY_NAME[g], windows, windows * LONE_HALF_EDGES));
    if (edges[RESULT_GATE] != windows * LONE_RESULT_EDGES)
      u_bench.fail($sformatf("%s: %0d edges of the %s clock gate for %0d windows, %0d expected", u_bench.span_name,
                             edges[RESULT_GATE], RECOVERY_NAME[RESULT_GATE], windows, windows * LONE_RESULT_EDGES));
    if (lone) begin
      for (int g = PRODUCT_GATE; g <= PRODUCT_GATE + 1; g++)
        if (edges[g] != LONE_PRODUCT_EDGES)
          u_bench.fail($sformatf("%s: %0d edges of the %s clock gate, %0d expected", u_bench.span_name, edges[g],
                                 RECOVERY_NAME[g], LONE_PRODUCT_EDGES));
      for (int g = LOOKUP_GATE; g <= LOOKUP_GATE + 3; g++)
        if (edges[g] != LONE_LOOKUP_EDGES[(g - LOOKUP_GATE) / 2])
          u_bench.fail($sformatf("%s: %0d edges of the %s clock gate, %0d expected", u_bench.span_name, edges[g],
                                 RECOVERY_NAME[g], LONE_LOOKUP_EDGES[(g - LOOKUP_GATE) / 2]));
      if (!(changes inside {5, 6}) || edges[PASS_GATE] != PASS_EDGES * changes)
        u_bench.fail($sformatf("%s: %0d edges of the pass code clock gate for %0d pass code changes, 65 or 78 expected",
                               u_bench.span_name, edges[PASS_GATE], changes));
      lone_checked++;
    end

    for (int g = 0; g < RECOVERY_GATES; g++)
      if (clocks > 0)
        $display("[probes] %s: %s clock gate open %0.1f%% of %0d clk edges (%0d edges)", u_bench.span_name,
                 RECOVERY_PATH[g], 100.0 * edges[g] / clocks, clocks, edges[g]);

    // The power window of sign-off runs from the first output TLAST to the
    // TLAST two windows before the last.
    if (u_bench.test_name == "workload") begin
      int last;
      last = tlast_clocks.size() - 3;
      if (last < 1)
        u_bench.fail($sformatf("workload: %0d output TLASTs, too few for a power window", tlast_clocks.size()));
      else
        for (int g = 0; g < RECOVERY_GATES; g++) begin
          clocks   = tlast_clocks[last] - tlast_clocks[0];
          edges[g] = tlast_gate_edges[RECOVERY_GATES * last + g] - tlast_gate_edges[g];
          $display("[probes] workload power window (%0d windows): %s clock gate open %0.1f%% of %0d clk edges (%0.1f edges a window)",
                   last, RECOVERY_PATH[g], 100.0 * edges[g] / clocks, clocks, real'(edges[g]) / last);
        end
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
    if (recovery_judged == 0 || halves_checked == 0) begin
      $display("PROBES FAIL [%s] power recovery gates judged at %0d clk edges and %0d halves", u_bench.test_name,
               recovery_judged, halves_checked);
      failed = 1'b1;
    end
    for (int g = 0; g < RECOVERY_GATES; g++)
      if (recovery_extra[g] != 0 || recovery_missed[g] != 0) begin
        $display("PROBES FAIL [%s] %s clock gate: %0d edges passed with nothing to load, %0d loads missed",
                 u_bench.test_name, RECOVERY_NAME[g], recovery_extra[g], recovery_missed[g]);
        failed = 1'b1;
      end
    if (u_bench.test_name == "latency" && lone_checked != spans_checked) begin
      $display("PROBES FAIL [%s] %0d of %0d lone windows judged by gate edges", u_bench.test_name, lone_checked,
               spans_checked);
      failed = 1'b1;
    end
    $display("[probes] power recovery gates: %0d clk edges and %0d halves judged", recovery_judged, halves_checked);
    $display("[probes] pass code changes: %0d at ends of passes, %0d at new windows, %0d at resets",
             code_ends, code_windows, code_resets);
    if (!failed)
      $display("PROBES PASS [%s] window spans %0d, kernel loads %0d, shift mode %s, idle stretches %0d, pass code changes %0d, gate edges judged %0d",
               u_bench.test_name, spans_checked, loads_checked, shift_checked ? "judged" : "not run",
               idle_checked, code_ends + code_windows + code_resets, recovery_judged);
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
  int recovery;

  // Only the interface gates are counted by kernel bank.
  initial begin
    group    = czt_engine_l4_probe_tb.gate_group($sformatf("%m"));
    recovery = czt_engine_l4_probe_tb.recovery_gate($sformatf("%m"));
    if (recovery >= 0)
      czt_engine_l4_probe_tb.recovery_probes[recovery]++;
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
    if (recovery >= 0) czt_engine_l4_probe_tb.recovery_pulses[recovery]++;
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist czt_work_bank_probe_l4   u_work_bank_probe   (.A_CLK(A_CLK), .A_MEN(A_MEN),
                                                                                    .B_CLK(B_CLK), .B_MEN(B_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist  czt_kernel_bank_probe_l4 u_kernel_bank_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN));
bind sg13g2_slgcp_1                  czt_clock_gate_probe_l4  u_clock_gate_probe  (.GCLK(GCLK));

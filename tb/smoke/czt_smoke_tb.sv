// ------------------------------------------------------------------
// czt_smoke_tb.sv   smoke bench of the engine top level
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module czt_smoke_tb;

  // ================================================================
  // Settings
  // ================================================================

  localparam logic [7:0] NODE_ID        = 8'h2C;
  localparam int         LONE_LATENCY   = 452;
  localparam int         WINDOW_BUDGET  = 400;
  localparam int         SUSTAINED      = 16;
  localparam int         WATCHDOG       = 2_000_000;

  localparam logic [15:0] ADDRESS_CTRL   = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_CHIRP0 = 16'h0003;
  localparam logic [15:0] ADDRESS_CHIRP1 = 16'h0004;
  localparam logic [15:0] ADDRESS_KERNEL = 16'h0400;

  localparam logic [15:0] CODE_OK        = 16'h0001;
  localparam logic [15:0] CODE_RETRY     = 16'h0002;

  real clk_half  = 3.3335;
  real ring_half = 5.0;

  // ================================================================
  // Engine
  // ================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [16:0]  scan_out;

  czt_engine #(.NODE_ID(NODE_ID)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'h00000),
    .scan_out       (scan_out)
  );

  always #(clk_half) clk = ~clk;
  always #(ring_half) ring_clk = ~ring_clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;
  int checks   = 0;

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("SMOKE FAIL %s", what);
    end
  endfunction

  // ================================================================
  // Test vectors
  // ================================================================

  logic [31:0]  info    [4];
  logic [31:0]  kernel  [512];
  logic [127:0] vectors [65 * 32];
  logic [127:0] results [64 * 32];

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_info.hex"}, info);
    $readmemh({"tests/cases/", name, "_kernel.hex"}, kernel);
    $readmemh({"tests/cases/", name, "_in.hex"}, vectors, 0, 65 * int'(info[0]) - 1);
    $readmemh({"tests/cases/", name, "_out.hex"}, results, 0, 64 * int'(info[0]) - 1);
  endtask

  // ================================================================
  // Ring master
  // ================================================================

  int          ring_flit = 0;
  logic [15:0] ring_reply_data;
  logic [15:0] ring_reply_status;
  int          ring_replies = 0;

  always @(posedge ring_clk) begin
    if (!ring_out_valid) begin
      ring_flit <= 0;
    end else begin
      ring_flit <= ring_flit + 1;
      if (ring_flit == 2) begin
        ring_reply_data <= ring_out_data;
      end
      if (ring_flit == 3) begin
        ring_reply_status <= ring_out_data;
        ring_replies      <= ring_replies + 1;
      end
    end
  end

  task automatic ring_frame(input bit write, input logic [15:0] address, input logic [15:0] data,
                            output logic [15:0] status, output logic [15:0] reply);
    int replies;
    replies = ring_replies;
    // drive on the falling edge, away from the node's sampling edge
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= {NODE_ID, 7'h00, write};
    @(negedge ring_clk);
    ring_in_data  <= address;
    @(negedge ring_clk);
    ring_in_data  <= data;
    @(negedge ring_clk);
    ring_in_data  <= 16'h0000;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 16'h0000;
    while (ring_replies == replies) begin
      @(posedge ring_clk);
    end
    status = ring_reply_status;
    reply  = ring_reply_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] status;
    logic [15:0] reply;
    int          tries;
    tries = 0;
    do begin
      ring_frame(1'b1, address, data, status, reply);
      tries++;
    end while (status == CODE_RETRY && tries < 100);
    expect_true(status == CODE_OK, $sformatf("ring write %h <= %h answered %h", address, data, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] data);
    logic [15:0] status;
    ring_frame(1'b0, address, 16'h0000, status, data);
    expect_true(status == CODE_OK, $sformatf("ring read %h answered %h", address, status));
  endtask

  task automatic wait_idle();
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (!status[0] && polls < 1000);
    expect_true(status[0] == 1'b1, "engine reaches idle");
  endtask

  task automatic configure(input string name);
    load_case(name);
    ring_write(ADDRESS_CTRL, 16'h0000);
    wait_idle();
    for (int i = 0; i < 512; i++) begin
      ring_write(ADDRESS_KERNEL + 16'(2 * i), kernel[i][15:0]);
      ring_write(ADDRESS_KERNEL + 16'(2 * i + 1), kernel[i][31:16]);
    end
    ring_write(ADDRESS_CHIRP0, info[1][15:0]);
    ring_write(ADDRESS_CHIRP1, info[1][31:16]);
    ring_write(ADDRESS_CTRL, 16'h0001);
  endtask

  // ================================================================
  // Stream source
  // ================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  user;
    logic         last;
    logic         first;
  } beat_t;

  beat_t  source_queue [$];
  beat_t  source_beat;
  longint first_take_cycle [$];

  // Ports are judged only once the reset has reached the core.
  bit traffic_on = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && source_beat.first) begin
      first_take_cycle.push_back(cycle);
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (source_queue.size() != 0) begin
        source_beat   = source_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= source_beat.data;
        s_axis_tuser  <= source_beat.user;
        s_axis_tlast  <= source_beat.last;
      end else begin
        source_beat   = '0;
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic queue_window(input int w);
    logic [127:0] head;
    int           last;
    head = vectors[65 * w];
    last = int'(head[63:32]);
    for (int j = 0; j <= last; j++) begin
      source_queue.push_back('{data:  vectors[65 * w + 1 + j],
                               user:  head[31:0],
                               last:  j == last,
                               first: j == 0});
    end
  endtask

  // ================================================================
  // Stream sink
  // ================================================================

  logic [127:0] sink_beats [$];
  longint       first_valid_cycle [$];
  longint       tlast_cycle [$];
  bit           sink_stalls = 1'b0;
  int           stall_left = 0;
  bit           window_started = 1'b0;

  always @(posedge clk) begin
    if (traffic_on && m_axis_tvalid && !window_started) begin
      first_valid_cycle.push_back(cycle);
      window_started <= 1'b1;
    end
    if (traffic_on && m_axis_tvalid && m_axis_tready) begin
      sink_beats.push_back(m_axis_tdata);
      if (m_axis_tlast) begin
        tlast_cycle.push_back(cycle);
        window_started <= 1'b0;
      end
      expect_true(m_axis_tlast == ((sink_beats.size() % 64) == 0), "TLAST on beat 63 alone");
    end
    if (stall_left != 0) begin
      stall_left    <= stall_left - 1;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
      if (sink_stalls && $urandom_range(15) == 0) begin
        stall_left <= $urandom_range(24, 1);
      end
    end
  end

  task automatic check_windows(input string name, input int first, input int count);
    int base;
    int wrong;
    base = sink_beats.size() - 64 * count;
    wrong = 0;
    for (int w = 0; w < count; w++) begin
      for (int t = 0; t < 64; t++) begin
        if (sink_beats[base + 64 * w + t] !== results[64 * (first + w) + t]) begin
          if (wrong < 4) begin
            $display("SMOKE %s window %0d beat %0d got %h expected %h", name, first + w, t,
                     sink_beats[base + 64 * w + t], results[64 * (first + w) + t]);
          end
          wrong++;
        end
      end
    end
    expect_true(wrong == 0, $sformatf("%s windows %0d to %0d bit-exact (%0d beats differ)",
                                      name, first, first + count - 1, wrong));
  endtask

  task automatic wait_outputs(input int beats);
    longint limit;
    limit = cycle + 200000;
    while (sink_beats.size() < beats && cycle < limit) begin
      @(posedge clk);
    end
    expect_true(sink_beats.size() >= beats, $sformatf("%0d output beats arrive", beats));
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  string more_cases [4] = '{"early_tlast", "tone", "fullscale", "zero"};

  initial begin
    real period_ns;
    string name;
    longint latency;
    longint span;
    int intervals;
    int windows;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half = period_ns / 2.0;
    end

    repeat (10) @(posedge ring_clk);
    traffic_on = 1'b1;
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (10) @(posedge ring_clk);

    // lone window and sustained rate
    configure("random");
    windows = int'(info[0]);
    queue_window(0);

    // The next windows are offered as the lone window's I3 ends, so that a
    // new F1 starts beside its drain without touching its latency.
    while (first_take_cycle.size() == 0 || cycle < first_take_cycle[0] + 440) begin
      @(posedge clk);
    end
    for (int w = 1; w < windows; w++) begin
      queue_window(w);
    end

    wait_outputs(64);
    latency = first_valid_cycle[0] - first_take_cycle[0];
    $display("SMOKE lone window latency %0d edges", latency);
    expect_true(latency == LONE_LATENCY, "lone window latency");

    wait_outputs(64 * windows);
    check_windows("random", 0, windows);
    // Windows leave in pairs, so the rate is taken over an even number of
    // TLAST intervals, clear of the lone window and of the last pair.
    intervals = SUSTAINED;
    span = tlast_cycle[2 + intervals] - tlast_cycle[2];
    $display("SMOKE sustained %0d windows, %0d cycles, %0.2f cycles per window",
             intervals, span, real'(span) / intervals);
    $display("FIGURE window_cycles %0d", span / intervals);
    $display("FIGURE lanes 8");
    expect_true(span <= longint'(WINDOW_BUDGET) * intervals, "sustained window rate");

    // remaining cases, one with a stalling sink
    foreach (more_cases[i]) begin
      int received;
      name = more_cases[i];
      sink_stalls = name == "fullscale";
      configure(name);
      received = sink_beats.size();
      windows = int'(info[0]);
      for (int w = 0; w < windows; w++) begin
        queue_window(w);
      end
      wait_outputs(received + 64 * windows);
      check_windows(name, 0, windows);
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 6.667);
    $display("SMOKE FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// tb_czt_sync.sv   unit bench of the synchronizer wrappers
// ------------------------------------------------------------------

module tb_czt_sync;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic [2:0] d;
  logic [2:0] q;
  logic       rst_n_pin;
  logic       scan_mode;
  logic       ring_reset;
  logic       radar_reset;
  int         failures;
  int         checks;

  initial begin
    clk = 1'b0;
    forever begin
      #5.0 clk = ~clk;
    end
  end

  czt_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  czt_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ring_reset (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset)
  );

  czt_reset_sync #(.ASYNC_ASSERT(1'b0)) u_radar_reset (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (radar_reset)
  );

  task automatic expect_value(input logic actual, input logic wanted, input string what);
    checks++;
    if (actual !== wanted) begin
      failures++;
      $display("FAIL %0t: %s is %b, expected %b", $realtime, what, actual, wanted);
    end
  endtask

  // the pin changes between edges, each check just before the next edge
  task automatic next_edge();
    @(posedge clk);
    #1.0;
  endtask

  initial begin : sequence_main
    int groups_failed;
    $timeformat(-9, 3, " ns", 0);
    failures      = 0;
    checks        = 0;
    groups_failed = 0;
    d             = 3'b000;
    scan_mode     = 1'b0;
    rst_n_pin     = 1'b0;
    repeat (3) next_edge();

    // two edges from d to q, each bit alone
    d = 3'b101;
    next_edge();
    if (q !== 3'b000) begin
      failures++;
      $display("FAIL %0t: czt_sync passed d after one edge", $realtime);
    end
    next_edge();
    if (q !== 3'b101) begin
      failures++;
      $display("FAIL %0t: czt_sync q %b after two edges", $realtime, q);
    end
    d = 3'b010;
    next_edge();
    next_edge();
    if (q !== 3'b010) begin
      failures++;
      $display("FAIL %0t: czt_sync q %b after a second change", $realtime, q);
    end

    // release after two edges in both variants
    expect_value(ring_reset, 1'b0, "ring reset held");
    expect_value(radar_reset, 1'b0, "radar reset held");
    rst_n_pin = 1'b1;
    next_edge();
    expect_value(ring_reset, 1'b0, "ring reset after one edge");
    expect_value(radar_reset, 1'b0, "radar reset after one edge");
    next_edge();
    expect_value(ring_reset, 1'b1, "ring reset released after two edges");
    expect_value(radar_reset, 1'b1, "radar reset released after two edges");

    // assertion: at once for the ring, after two edges for the radar
    #1.0;
    rst_n_pin = 1'b0;
    #0.5;
    expect_value(ring_reset, 1'b0, "ring reset asserted without an edge");
    expect_value(radar_reset, 1'b1, "radar reset before any edge");
    next_edge();
    expect_value(radar_reset, 1'b1, "radar reset after one edge");
    next_edge();
    expect_value(radar_reset, 1'b0, "radar reset asserted after two edges");

    // a pulse shorter than a cycle still clears the ring stages
    rst_n_pin = 1'b1;
    repeat (3) next_edge();
    expect_value(ring_reset, 1'b1, "ring reset released");
    #1.0;
    rst_n_pin = 1'b0;
    #1.0;
    rst_n_pin = 1'b1;
    expect_value(ring_reset, 1'b0, "ring reset after a short pulse");
    next_edge();
    expect_value(ring_reset, 1'b0, "ring reset one edge after a short pulse");
    next_edge();
    expect_value(ring_reset, 1'b1, "ring reset two edges after a short pulse");

    // scan bypass follows the pin in both variants
    scan_mode = 1'b1;
    rst_n_pin = 1'b0;
    #0.5;
    expect_value(ring_reset, 1'b0, "ring reset in scan mode");
    expect_value(radar_reset, 1'b0, "radar reset in scan mode");
    rst_n_pin = 1'b1;
    #0.5;
    expect_value(ring_reset, 1'b1, "ring reset released in scan mode");
    expect_value(radar_reset, 1'b1, "radar reset released in scan mode");
    scan_mode = 1'b0;

    if (failures != 0) begin
      groups_failed = 1;
    end
    $display("sync wrappers: %0d checks, %0d failures", checks, failures);
    $display("sync: %0d passed, %0d failed", 1 - groups_failed, groups_failed);
    if (failures != 0) begin
      $fatal(1, "synchronizer bench failed");
    end
    $finish;
  end

endmodule

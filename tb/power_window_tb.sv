// ------------------------------------------------------------------
// power_window_tb.sv   event times of the workload run
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The level's bench top, which make passes from the design list
`ifndef BENCH_TOP
`define BENCH_TOP czt_engine_tb
`endif

module power_window_tb;

  `BENCH_TOP u_bench ();

  longint edges = 0;
  int     tlasts = 0;
  bit     input_seen = 1'b0;

  always @(posedge u_bench.clk) begin
    if (u_bench.dut.m_axis_tvalid === 1'b1 && u_bench.dut.m_axis_tready === 1'b1 &&
        u_bench.dut.m_axis_tlast === 1'b1) begin
      tlasts++;
      $display("EVENT tlast %0d %0.3f ns edge %0d", tlasts, $realtime, edges);
    end
    if (!input_seen && u_bench.dut.s_axis_tvalid === 1'b1 && u_bench.dut.s_axis_tready === 1'b1) begin
      input_seen = 1'b1;
      $display("EVENT first_input 0 %0.3f ns edge %0d", $realtime, edges);
    end
    edges++;
  end

  always @(u_bench.load_started)
    $display("EVENT load_started 0 %0.3f ns", $realtime);

  always @(u_bench.load_finished)
    $display("EVENT load_finished 0 %0.3f ns", $realtime);

  final
    $display("EVENT end 0 %0.3f ns edge %0d", $realtime, edges);

endmodule

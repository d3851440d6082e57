// ------------------------------------------------------------------
// radar_async_reset.v   netlist with an asynchronous radar reset
// ------------------------------------------------------------------
module czt_engine (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  sg13g2_dfrbpq_1 bad_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule

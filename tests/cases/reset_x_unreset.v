// ------------------------------------------------------------------
// reset_x_unreset.v   czt_engine stand-in with an unreset output
// ------------------------------------------------------------------

// Bad input of the four-state reset check, which must fail on it:
// m_axis_tvalid comes from a flip-flop that no reset reaches.
module czt_engine (clk, rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid,
    s_axis_tready, s_axis_tlast, m_axis_tdata, m_axis_tvalid, m_axis_tready,
    m_axis_tlast, ring_clk, ring_rst_n, ring_in_valid, ring_in_data,
    ring_out_valid, ring_out_data, scan_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input [127:0] s_axis_tdata;
 input [31:0] s_axis_tuser;
 input s_axis_tvalid;
 output s_axis_tready;
 input s_axis_tlast;
 output [127:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 output m_axis_tlast;
 input ring_clk;
 input ring_rst_n;
 input ring_in_valid;
 input [15:0] ring_in_data;
 output ring_out_valid;
 output [15:0] ring_out_data;
 input scan_mode;
 input scan_en;
 input [16:0] scan_in;
 output [16:0] scan_out;

 wire high;
 wire low;
 wire sync_stage1;
 wire core_rst_n;
 wire tready_next;
 wire tvalid_next;
 wire tlast_next;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));

 // Radar reset synchronizer
 sg13g2_sdfrbpq_1 sync_stage1_reg (.Q(sync_stage1), .CLK(clk), .D(rst_n),
    .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 sync_stage2_reg (.Q(core_rst_n), .CLK(clk), .D(sync_stage1),
    .RESET_B(high), .SCD(sync_stage1), .SCE(scan_en));

 // Stream outputs
 sg13g2_and2_1 tready_gate (.X(tready_next), .A(core_rst_n), .B(s_axis_tvalid));
 sg13g2_sdfrbpq_1 tready_reg (.Q(s_axis_tready), .CLK(clk), .D(tready_next),
    .RESET_B(high), .SCD(core_rst_n), .SCE(scan_en));
 sg13g2_and2_1 tvalid_gate (.X(tvalid_next), .A(m_axis_tvalid), .B(m_axis_tready));
 sg13g2_sdfrbpq_1 tvalid_reg (.Q(m_axis_tvalid), .CLK(clk), .D(tvalid_next),
    .RESET_B(high), .SCD(s_axis_tready), .SCE(scan_en));
 sg13g2_and2_1 tlast_gate (.X(tlast_next), .A(core_rst_n), .B(s_axis_tlast));
 sg13g2_sdfrbpq_1 tlast_reg (.Q(m_axis_tlast), .CLK(clk), .D(tlast_next),
    .RESET_B(high), .SCD(m_axis_tvalid), .SCE(scan_en));

 // Ring output
 sg13g2_sdfrbpq_1 ring_valid_reg (.Q(ring_out_valid), .CLK(ring_clk), .D(ring_in_valid),
    .RESET_B(ring_rst_n), .SCD(scan_in[16]), .SCE(scan_en));

 assign m_axis_tdata  = {128{low}};
 assign ring_out_data = {16{low}};
 assign scan_out      = {17{low}};

endmodule

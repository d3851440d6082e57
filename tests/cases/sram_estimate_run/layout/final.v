module czt_engine_l4 (clk);
 input clk;

 wire clknet_leaf_0_clk;

 RM_IHPSG13_1P_64x64_c2_bm_bist \g_kernel_bank[0].u_kernel_bank.u_sram  (.A_CLK(clknet_leaf_0_clk),
    .A_REN(net33100),
    .A_WEN(net33101),
    .A_MEN(net33099),
    .A_DLY(net21676),
    .A_BIST_EN(net136),
    .A_BIST_CLK(net71),
    .A_BIST_REN(net138),
    .A_BIST_WEN(net139),
    .A_BIST_MEN(net137));
 RM_IHPSG13_2P_256x32_c2_bm_bist \g_work_bank[0].u_work_bank.u_sram  (.A_CLK(clknet_leaf_0_clk),
    .A_REN(net33359),
    .A_WEN(net668),
    .A_MEN(net33359),
    .A_DLY(net25156),
    .B_CLK(clknet_leaf_0_clk),
    .B_REN(net746),
    .B_WEN(\g_work_bank[0].u_work_bank.b_enable ),
    .B_MEN(\g_work_bank[0].u_work_bank.b_enable ),
    .B_DLY(net25189),
    .A_BIST_EN(net632),
    .A_BIST_CLK(net599),
    .A_BIST_REN(net634),
    .A_BIST_WEN(net635),
    .A_BIST_MEN(net633),
    .B_BIST_EN(net742),
    .B_BIST_CLK(net709),
    .B_BIST_REN(net744),
    .B_BIST_WEN(net745),
    .B_BIST_MEN(net743));
endmodule

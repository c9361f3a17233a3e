module scan_shift_sample (clk_core,
    clk_reg,
    rst_core_n,
    rst_reg_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input clk_core;
 input clk_reg;
 input rst_core_n;
 input rst_reg_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [3:0] data_in;
 output [3:0] data_out;

 wire \u_ring.gclk ;
 wire \u_ring.mix[0] ;
 wire \u_ring.mix[10] ;
 wire \u_ring.mix[11] ;
 wire \u_ring.mix[12] ;
 wire \u_ring.mix[13] ;
 wire \u_ring.mix[14] ;
 wire \u_ring.mix[15] ;
 wire \u_ring.mix[16] ;
 wire \u_ring.mix[17] ;
 wire \u_ring.mix[18] ;
 wire \u_ring.mix[19] ;
 wire \u_ring.mix[1] ;
 wire \u_ring.mix[20] ;
 wire \u_ring.mix[21] ;
 wire \u_ring.mix[22] ;
 wire \u_ring.mix[23] ;
 wire \u_ring.mix[24] ;
 wire \u_ring.mix[25] ;
 wire \u_ring.mix[26] ;
 wire \u_ring.mix[27] ;
 wire \u_ring.mix[28] ;
 wire \u_ring.mix[29] ;
 wire \u_ring.mix[2] ;
 wire \u_ring.mix[30] ;
 wire \u_ring.mix[31] ;
 wire \u_ring.mix[32] ;
 wire \u_ring.mix[33] ;
 wire \u_ring.mix[34] ;
 wire \u_ring.mix[35] ;
 wire \u_ring.mix[36] ;
 wire \u_ring.mix[37] ;
 wire \u_ring.mix[38] ;
 wire \u_ring.mix[39] ;
 wire \u_ring.mix[3] ;
 wire \u_ring.mix[40] ;
 wire \u_ring.mix[41] ;
 wire \u_ring.mix[42] ;
 wire \u_ring.mix[43] ;
 wire \u_ring.mix[4] ;
 wire \u_ring.mix[5] ;
 wire \u_ring.mix[6] ;
 wire \u_ring.mix[7] ;
 wire \u_ring.mix[8] ;
 wire \u_ring.mix[9] ;
 wire \u_ring.next[0] ;
 wire \u_ring.next[10] ;
 wire \u_ring.next[11] ;
 wire \u_ring.next[12] ;
 wire \u_ring.next[13] ;
 wire \u_ring.next[14] ;
 wire \u_ring.next[15] ;
 wire \u_ring.next[16] ;
 wire \u_ring.next[17] ;
 wire \u_ring.next[18] ;
 wire \u_ring.next[19] ;
 wire \u_ring.next[1] ;
 wire \u_ring.next[20] ;
 wire \u_ring.next[21] ;
 wire \u_ring.next[22] ;
 wire \u_ring.next[23] ;
 wire \u_ring.next[24] ;
 wire \u_ring.next[25] ;
 wire \u_ring.next[26] ;
 wire \u_ring.next[27] ;
 wire \u_ring.next[28] ;
 wire \u_ring.next[29] ;
 wire \u_ring.next[2] ;
 wire \u_ring.next[30] ;
 wire \u_ring.next[31] ;
 wire \u_ring.next[32] ;
 wire \u_ring.next[33] ;
 wire \u_ring.next[34] ;
 wire \u_ring.next[35] ;
 wire \u_ring.next[36] ;
 wire \u_ring.next[37] ;
 wire \u_ring.next[38] ;
 wire \u_ring.next[39] ;
 wire \u_ring.next[3] ;
 wire \u_ring.next[40] ;
 wire \u_ring.next[41] ;
 wire \u_ring.next[42] ;
 wire \u_ring.next[43] ;
 wire \u_ring.next[4] ;
 wire \u_ring.next[5] ;
 wire \u_ring.next[6] ;
 wire \u_ring.next[7] ;
 wire \u_ring.next[8] ;
 wire \u_ring.next[9] ;
 wire \u_ring.stage_qn[0] ;
 wire \u_ring.stage_qn[10] ;
 wire \u_ring.stage_qn[11] ;
 wire \u_ring.stage_qn[12] ;
 wire \u_ring.stage_qn[13] ;
 wire \u_ring.stage_qn[14] ;
 wire \u_ring.stage_qn[15] ;
 wire \u_ring.stage_qn[16] ;
 wire \u_ring.stage_qn[17] ;
 wire \u_ring.stage_qn[18] ;
 wire \u_ring.stage_qn[19] ;
 wire \u_ring.stage_qn[1] ;
 wire \u_ring.stage_qn[20] ;
 wire \u_ring.stage_qn[21] ;
 wire \u_ring.stage_qn[22] ;
 wire \u_ring.stage_qn[23] ;
 wire \u_ring.stage_qn[24] ;
 wire \u_ring.stage_qn[25] ;
 wire \u_ring.stage_qn[26] ;
 wire \u_ring.stage_qn[27] ;
 wire \u_ring.stage_qn[28] ;
 wire \u_ring.stage_qn[29] ;
 wire \u_ring.stage_qn[2] ;
 wire \u_ring.stage_qn[30] ;
 wire \u_ring.stage_qn[31] ;
 wire \u_ring.stage_qn[32] ;
 wire \u_ring.stage_qn[33] ;
 wire \u_ring.stage_qn[34] ;
 wire \u_ring.stage_qn[35] ;
 wire \u_ring.stage_qn[36] ;
 wire \u_ring.stage_qn[37] ;
 wire \u_ring.stage_qn[38] ;
 wire \u_ring.stage_qn[39] ;
 wire \u_ring.stage_qn[3] ;
 wire \u_ring.stage_qn[40] ;
 wire \u_ring.stage_qn[41] ;
 wire \u_ring.stage_qn[42] ;
 wire \u_ring.stage_qn[43] ;
 wire \u_ring.stage_qn[4] ;
 wire \u_ring.stage_qn[5] ;
 wire \u_ring.stage_qn[6] ;
 wire \u_ring.stage_qn[7] ;
 wire \u_ring.stage_qn[8] ;
 wire \u_ring.stage_qn[9] ;
 wire clknet_0_clk_core;
 wire clknet_0_clk_reg;
 wire clknet_1_clk_core;
 wire net0;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire scan_enable_0_0_y;
 wire scan_enable_0_1_y;
 wire scan_enable_1_0_y;
 wire scan_invert_7_y;
 wire scan_lockup_1_scan_Q;
 wire scan_lockup_3_scan_Q;
 wire scan_lockup_6_scan_Q;
 wire test_en;

 OR2x2_ASAP7_75t_L test_en_or (.A(scan_en),
    .B(test_mode),
    .Y(test_en));
 BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 BUFx4_ASAP7_75t_L clkbuf_1_clk_core (.A(clknet_0_clk_core),
    .Y(clknet_1_clk_core));
 ICGx1_ASAP7_75t_L \u_ring.u_gate.u_icg  (.CLK(clknet_0_clk_core),
    .ENA(data_in[0]),
    .GCLK(\u_ring.gclk ),
    .SE(test_en));
 BUFx4_ASAP7_75t_L clkbuf_0_clk_reg (.A(clk_reg),
    .Y(clknet_0_clk_reg));
 BUFx4_ASAP7_75t_L scan_enable_1_0 (.A(scan_en),
    .Y(scan_enable_1_0_y));
 BUFx4_ASAP7_75t_L scan_enable_0_0 (.A(scan_enable_1_0_y),
    .Y(scan_enable_0_0_y));
 BUFx4_ASAP7_75t_L scan_enable_0_1 (.A(scan_enable_1_0_y),
    .Y(scan_enable_0_1_y));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[0] ),
    .D(\u_ring.next[0] ),
    .SE(scan_enable_0_0_y),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[1]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[1] ),
    .D(\u_ring.next[1] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[0] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[2]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[2] ),
    .D(\u_ring.next[2] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[1] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[3]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[3] ),
    .D(\u_ring.next[3] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[2] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[4]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[4] ),
    .D(\u_ring.next[4] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[3] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\u_ring.stage_qn[4] ),
    .Y(net0));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[5]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[5] ),
    .D(\u_ring.next[5] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[6]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[6] ),
    .D(\u_ring.next[6] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[5] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[7]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[7] ),
    .D(\u_ring.next[7] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[6] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[8]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[8] ),
    .D(\u_ring.next[8] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[7] ));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clknet_1_clk_core),
    .D(\u_ring.stage_qn[8] ),
    .Q(scan_lockup_1_scan_Q));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[9]$_DFF_P_  (.CLK(clknet_0_clk_reg),
    .QN(\u_ring.stage_qn[9] ),
    .D(\u_ring.next[9] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_lockup_1_scan_Q));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[10]$_DFF_P_  (.CLK(clknet_0_clk_reg),
    .QN(\u_ring.stage_qn[10] ),
    .D(\u_ring.next[10] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[9] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(\u_ring.stage_qn[10] ),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[11]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[11] ),
    .D(\u_ring.next[11] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[12]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[12] ),
    .D(\u_ring.next[12] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[11] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[13]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[13] ),
    .D(\u_ring.next[13] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[12] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[14]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[14] ),
    .D(\u_ring.next[14] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[13] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(\u_ring.stage_qn[14] ),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[15]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[15] ),
    .D(\u_ring.next[15] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[16]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[16] ),
    .D(\u_ring.next[16] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[15] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[17]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[17] ),
    .D(\u_ring.next[17] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[16] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[18]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[18] ),
    .D(\u_ring.next[18] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[17] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[19]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[19] ),
    .D(\u_ring.next[19] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[18] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[20]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[20] ),
    .D(\u_ring.next[20] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[19] ));
 DLLx1_ASAP7_75t_L scan_lockup_3 (.CLK(\u_ring.gclk ),
    .D(\u_ring.stage_qn[20] ),
    .Q(scan_lockup_3_scan_Q));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[21]$_DFF_P_  (.CLK(clknet_0_clk_reg),
    .QN(\u_ring.stage_qn[21] ),
    .D(\u_ring.next[21] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_lockup_3_scan_Q));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(\u_ring.stage_qn[21] ),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[22]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[22] ),
    .D(\u_ring.next[22] ),
    .SE(scan_enable_0_0_y),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[23]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[23] ),
    .D(\u_ring.next[23] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[22] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[24]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[24] ),
    .D(\u_ring.next[24] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[23] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[25]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[25] ),
    .D(\u_ring.next[25] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[24] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[26]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[26] ),
    .D(\u_ring.next[26] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[25] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(\u_ring.stage_qn[26] ),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[27]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[27] ),
    .D(\u_ring.next[27] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[28]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[28] ),
    .D(\u_ring.next[28] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[27] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[29]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[29] ),
    .D(\u_ring.next[29] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[28] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[30]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[30] ),
    .D(\u_ring.next[30] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[29] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[31]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[31] ),
    .D(\u_ring.next[31] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[30] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[32]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[32] ),
    .D(\u_ring.next[32] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[31] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(\u_ring.stage_qn[32] ),
    .Y(net5));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[33]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[33] ),
    .D(\u_ring.next[33] ),
    .SE(scan_enable_0_1_y),
    .SI(scan_in[6]));
 DLLx1_ASAP7_75t_L scan_lockup_6 (.CLK(clk_core),
    .D(\u_ring.stage_qn[33] ),
    .Q(scan_lockup_6_scan_Q));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[34]$_DFF_P_  (.CLK(clknet_0_clk_reg),
    .QN(\u_ring.stage_qn[34] ),
    .D(\u_ring.next[34] ),
    .SE(scan_enable_0_0_y),
    .SI(scan_lockup_6_scan_Q));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[35]$_DFF_P_  (.CLK(clknet_0_clk_reg),
    .QN(\u_ring.stage_qn[35] ),
    .D(\u_ring.next[35] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[34] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(\u_ring.stage_qn[35] ),
    .Y(net6));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[36]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[36] ),
    .D(\u_ring.next[36] ),
    .SE(scan_enable_0_0_y),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[37]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[37] ),
    .D(\u_ring.next[37] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[36] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[38]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[38] ),
    .D(\u_ring.next[38] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[37] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[39]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[39] ),
    .D(\u_ring.next[39] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[38] ));
 INVx1_ASAP7_75t_L scan_invert_7 (.A(\u_ring.stage_qn[39] ),
    .Y(scan_invert_7_y));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[40]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[40] ),
    .D(\u_ring.next[40] ),
    .SE(scan_enable_0_0_y),
    .SI(scan_invert_7_y));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[41]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_ring.stage_qn[41] ),
    .D(\u_ring.next[41] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[40] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[42]$_DFF_P_  (.CLK(clknet_1_clk_core),
    .QN(\u_ring.stage_qn[42] ),
    .D(\u_ring.next[42] ),
    .SE(scan_enable_0_0_y),
    .SI(\u_ring.stage_qn[41] ));
 SDFHx1_ASAP7_75t_L \u_ring.stage_q[43]$_DFF_P_  (.CLK(\u_ring.gclk ),
    .QN(\u_ring.stage_qn[43] ),
    .D(\u_ring.next[43] ),
    .SE(scan_enable_0_1_y),
    .SI(\u_ring.stage_qn[42] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(\u_ring.stage_qn[43] ),
    .Y(net7));
 XOR2x1_ASAP7_75t_L \u_ring.cell_0  (.A(\u_ring.stage_qn[3] ),
    .B(\u_ring.stage_qn[11] ),
    .Y(\u_ring.mix[0] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_1  (.A(\u_ring.mix[0] ),
    .B(data_in[0]),
    .Y(\u_ring.next[0] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_2  (.A(\u_ring.stage_qn[10] ),
    .B(\u_ring.stage_qn[16] ),
    .Y(\u_ring.mix[1] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_3  (.A(\u_ring.mix[1] ),
    .B(data_in[1]),
    .Y(\u_ring.next[1] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_4  (.A(\u_ring.stage_qn[17] ),
    .B(\u_ring.stage_qn[21] ),
    .Y(\u_ring.mix[2] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_5  (.A(\u_ring.mix[2] ),
    .B(data_in[2]),
    .Y(\u_ring.next[2] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_6  (.A(\u_ring.stage_qn[24] ),
    .B(\u_ring.stage_qn[26] ),
    .Y(\u_ring.mix[3] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_7  (.A(\u_ring.mix[3] ),
    .B(data_in[3]),
    .Y(\u_ring.next[3] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_8  (.A(\u_ring.stage_qn[31] ),
    .B(\u_ring.stage_qn[31] ),
    .Y(\u_ring.mix[4] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_9  (.A(\u_ring.mix[4] ),
    .B(data_in[0]),
    .Y(\u_ring.next[4] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_10  (.A(\u_ring.stage_qn[38] ),
    .B(\u_ring.stage_qn[36] ),
    .Y(\u_ring.mix[5] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_11  (.A(\u_ring.mix[5] ),
    .B(data_in[1]),
    .Y(\u_ring.next[5] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_12  (.A(\u_ring.stage_qn[1] ),
    .B(\u_ring.stage_qn[41] ),
    .Y(\u_ring.mix[6] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_13  (.A(\u_ring.mix[6] ),
    .B(data_in[2]),
    .Y(\u_ring.next[6] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_14  (.A(\u_ring.stage_qn[8] ),
    .B(\u_ring.stage_qn[2] ),
    .Y(\u_ring.mix[7] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_15  (.A(\u_ring.mix[7] ),
    .B(data_in[3]),
    .Y(\u_ring.next[7] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_16  (.A(\u_ring.stage_qn[15] ),
    .B(\u_ring.stage_qn[7] ),
    .Y(\u_ring.mix[8] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_17  (.A(\u_ring.mix[8] ),
    .B(data_in[0]),
    .Y(\u_ring.next[8] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_18  (.A(\u_ring.stage_qn[22] ),
    .B(\u_ring.stage_qn[12] ),
    .Y(\u_ring.mix[9] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_19  (.A(\u_ring.mix[9] ),
    .B(data_in[1]),
    .Y(\u_ring.next[9] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_20  (.A(\u_ring.stage_qn[29] ),
    .B(\u_ring.stage_qn[17] ),
    .Y(\u_ring.mix[10] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_21  (.A(\u_ring.mix[10] ),
    .B(data_in[2]),
    .Y(\u_ring.next[10] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_22  (.A(\u_ring.stage_qn[36] ),
    .B(\u_ring.stage_qn[22] ),
    .Y(\u_ring.mix[11] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_23  (.A(\u_ring.mix[11] ),
    .B(data_in[3]),
    .Y(\u_ring.next[11] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_24  (.A(\u_ring.stage_qn[43] ),
    .B(\u_ring.stage_qn[27] ),
    .Y(\u_ring.mix[12] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_25  (.A(\u_ring.mix[12] ),
    .B(data_in[0]),
    .Y(\u_ring.next[12] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_26  (.A(\u_ring.stage_qn[6] ),
    .B(\u_ring.stage_qn[32] ),
    .Y(\u_ring.mix[13] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_27  (.A(\u_ring.mix[13] ),
    .B(data_in[1]),
    .Y(\u_ring.next[13] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_28  (.A(\u_ring.stage_qn[13] ),
    .B(\u_ring.stage_qn[37] ),
    .Y(\u_ring.mix[14] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_29  (.A(\u_ring.mix[14] ),
    .B(data_in[2]),
    .Y(\u_ring.next[14] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_30  (.A(\u_ring.stage_qn[20] ),
    .B(\u_ring.stage_qn[42] ),
    .Y(\u_ring.mix[15] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_31  (.A(\u_ring.mix[15] ),
    .B(data_in[3]),
    .Y(\u_ring.next[15] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_32  (.A(\u_ring.stage_qn[27] ),
    .B(\u_ring.stage_qn[3] ),
    .Y(\u_ring.mix[16] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_33  (.A(\u_ring.mix[16] ),
    .B(data_in[0]),
    .Y(\u_ring.next[16] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_34  (.A(\u_ring.stage_qn[34] ),
    .B(\u_ring.stage_qn[8] ),
    .Y(\u_ring.mix[17] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_35  (.A(\u_ring.mix[17] ),
    .B(data_in[1]),
    .Y(\u_ring.next[17] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_36  (.A(\u_ring.stage_qn[41] ),
    .B(\u_ring.stage_qn[13] ),
    .Y(\u_ring.mix[18] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_37  (.A(\u_ring.mix[18] ),
    .B(data_in[2]),
    .Y(\u_ring.next[18] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_38  (.A(\u_ring.stage_qn[4] ),
    .B(\u_ring.stage_qn[18] ),
    .Y(\u_ring.mix[19] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_39  (.A(\u_ring.mix[19] ),
    .B(data_in[3]),
    .Y(\u_ring.next[19] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_40  (.A(\u_ring.stage_qn[11] ),
    .B(\u_ring.stage_qn[23] ),
    .Y(\u_ring.mix[20] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_41  (.A(\u_ring.mix[20] ),
    .B(data_in[0]),
    .Y(\u_ring.next[20] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_42  (.A(\u_ring.stage_qn[18] ),
    .B(\u_ring.stage_qn[28] ),
    .Y(\u_ring.mix[21] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_43  (.A(\u_ring.mix[21] ),
    .B(data_in[1]),
    .Y(\u_ring.next[21] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_44  (.A(\u_ring.stage_qn[25] ),
    .B(\u_ring.stage_qn[33] ),
    .Y(\u_ring.mix[22] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_45  (.A(\u_ring.mix[22] ),
    .B(data_in[2]),
    .Y(\u_ring.next[22] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_46  (.A(\u_ring.stage_qn[32] ),
    .B(\u_ring.stage_qn[38] ),
    .Y(\u_ring.mix[23] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_47  (.A(\u_ring.mix[23] ),
    .B(data_in[3]),
    .Y(\u_ring.next[23] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_48  (.A(\u_ring.stage_qn[39] ),
    .B(\u_ring.stage_qn[43] ),
    .Y(\u_ring.mix[24] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_49  (.A(\u_ring.mix[24] ),
    .B(data_in[0]),
    .Y(\u_ring.next[24] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_50  (.A(\u_ring.stage_qn[2] ),
    .B(\u_ring.stage_qn[4] ),
    .Y(\u_ring.mix[25] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_51  (.A(\u_ring.mix[25] ),
    .B(data_in[1]),
    .Y(\u_ring.next[25] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_52  (.A(\u_ring.stage_qn[9] ),
    .B(\u_ring.stage_qn[9] ),
    .Y(\u_ring.mix[26] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_53  (.A(\u_ring.mix[26] ),
    .B(data_in[2]),
    .Y(\u_ring.next[26] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_54  (.A(\u_ring.stage_qn[16] ),
    .B(\u_ring.stage_qn[14] ),
    .Y(\u_ring.mix[27] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_55  (.A(\u_ring.mix[27] ),
    .B(data_in[3]),
    .Y(\u_ring.next[27] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_56  (.A(\u_ring.stage_qn[23] ),
    .B(\u_ring.stage_qn[19] ),
    .Y(\u_ring.mix[28] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_57  (.A(\u_ring.mix[28] ),
    .B(data_in[0]),
    .Y(\u_ring.next[28] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_58  (.A(\u_ring.stage_qn[30] ),
    .B(\u_ring.stage_qn[24] ),
    .Y(\u_ring.mix[29] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_59  (.A(\u_ring.mix[29] ),
    .B(data_in[1]),
    .Y(\u_ring.next[29] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_60  (.A(\u_ring.stage_qn[37] ),
    .B(\u_ring.stage_qn[29] ),
    .Y(\u_ring.mix[30] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_61  (.A(\u_ring.mix[30] ),
    .B(data_in[2]),
    .Y(\u_ring.next[30] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_62  (.A(\u_ring.stage_qn[0] ),
    .B(\u_ring.stage_qn[34] ),
    .Y(\u_ring.mix[31] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_63  (.A(\u_ring.mix[31] ),
    .B(data_in[3]),
    .Y(\u_ring.next[31] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_64  (.A(\u_ring.stage_qn[7] ),
    .B(\u_ring.stage_qn[39] ),
    .Y(\u_ring.mix[32] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_65  (.A(\u_ring.mix[32] ),
    .B(data_in[0]),
    .Y(\u_ring.next[32] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_66  (.A(\u_ring.stage_qn[14] ),
    .B(\u_ring.stage_qn[0] ),
    .Y(\u_ring.mix[33] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_67  (.A(\u_ring.mix[33] ),
    .B(data_in[1]),
    .Y(\u_ring.next[33] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_68  (.A(\u_ring.stage_qn[21] ),
    .B(\u_ring.stage_qn[5] ),
    .Y(\u_ring.mix[34] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_69  (.A(\u_ring.mix[34] ),
    .B(data_in[2]),
    .Y(\u_ring.next[34] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_70  (.A(\u_ring.stage_qn[28] ),
    .B(\u_ring.stage_qn[10] ),
    .Y(\u_ring.mix[35] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_71  (.A(\u_ring.mix[35] ),
    .B(data_in[3]),
    .Y(\u_ring.next[35] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_72  (.A(\u_ring.stage_qn[35] ),
    .B(\u_ring.stage_qn[15] ),
    .Y(\u_ring.mix[36] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_73  (.A(\u_ring.mix[36] ),
    .B(data_in[0]),
    .Y(\u_ring.next[36] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_74  (.A(\u_ring.stage_qn[42] ),
    .B(\u_ring.stage_qn[20] ),
    .Y(\u_ring.mix[37] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_75  (.A(\u_ring.mix[37] ),
    .B(data_in[1]),
    .Y(\u_ring.next[37] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_76  (.A(\u_ring.stage_qn[5] ),
    .B(\u_ring.stage_qn[25] ),
    .Y(\u_ring.mix[38] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_77  (.A(\u_ring.mix[38] ),
    .B(data_in[2]),
    .Y(\u_ring.next[38] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_78  (.A(\u_ring.stage_qn[12] ),
    .B(\u_ring.stage_qn[30] ),
    .Y(\u_ring.mix[39] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_79  (.A(\u_ring.mix[39] ),
    .B(data_in[3]),
    .Y(\u_ring.next[39] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_80  (.A(\u_ring.stage_qn[19] ),
    .B(\u_ring.stage_qn[35] ),
    .Y(\u_ring.mix[40] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_81  (.A(\u_ring.mix[40] ),
    .B(data_in[0]),
    .Y(\u_ring.next[40] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_82  (.A(\u_ring.stage_qn[26] ),
    .B(\u_ring.stage_qn[40] ),
    .Y(\u_ring.mix[41] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_83  (.A(\u_ring.mix[41] ),
    .B(data_in[1]),
    .Y(\u_ring.next[41] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_84  (.A(\u_ring.stage_qn[33] ),
    .B(\u_ring.stage_qn[1] ),
    .Y(\u_ring.mix[42] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_85  (.A(\u_ring.mix[42] ),
    .B(data_in[2]),
    .Y(\u_ring.next[42] ));
 XOR2x1_ASAP7_75t_L \u_ring.cell_86  (.A(\u_ring.stage_qn[40] ),
    .B(\u_ring.stage_qn[6] ),
    .Y(\u_ring.mix[43] ));
 NAND2x1_ASAP7_75t_L \u_ring.cell_87  (.A(\u_ring.mix[43] ),
    .B(data_in[3]),
    .Y(\u_ring.next[43] ));
 BUFx2_ASAP7_75t_L output_buffer_0 (.A(\u_ring.stage_qn[0] ),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_L output_buffer_1 (.A(\u_ring.stage_qn[9] ),
    .Y(data_out[1]));
 BUFx2_ASAP7_75t_L output_buffer_2 (.A(\u_ring.stage_qn[18] ),
    .Y(data_out[2]));
 BUFx2_ASAP7_75t_L output_buffer_3 (.A(\u_ring.stage_qn[27] ),
    .Y(data_out[3]));
 assign scan_out[0] = net0;
 assign scan_out[1] = net1;
 assign scan_out[2] = net2;
 assign scan_out[3] = net3;
 assign scan_out[4] = net4;
 assign scan_out[5] = net5;
 assign scan_out[6] = net6;
 assign scan_out[7] = net7;
endmodule

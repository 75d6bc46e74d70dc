module tiny (clk,
    din,
    en,
    dout,
    flag);
 input clk;
 input din;
 input en;
 output dout;
 output flag;

 wire clknet_0_clk;
 wire gated_clk;
 wire din_buffered;
 wire en_buffered;
 wire dout_core;
 wire zero;
 wire low;
 wire n1;
 wire n2;
 wire n3;
 wire n5;
 wire n6;
 wire m0;
 wire m1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire spare_x00y00_low;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_update_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(en_buffered),
    .SE(zero),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R din_input1 (.A(din),
    .Y(din_buffered));
 BUFx2_ASAP7_75t_R en_input2 (.A(en),
    .Y(en_buffered));
 BUFx2_ASAP7_75t_R dout_output3 (.A(dout_core),
    .Y(dout));
 TIELOx1_ASAP7_75t_R _005__1 (.L(zero));
 INVx1_ASAP7_75t_R _001_ (.A(din_buffered),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.tap_i[0]$_DFF_P_  (.CLK(gated_clk),
    .D(n1),
    .QN(q0));
 XOR2x1_ASAP7_75t_R _004_ (.A(din_buffered),
    .B(q1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.tap_i[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n2),
    .QN(q1));
 AND2x2_ASAP7_75t_R _002_ (.A(q0),
    .B(q1),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_R \u_sum.total_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n3),
    .QN(q2));
 INVx1_ASAP7_75t_R _003_ (.A(q2),
    .Y(dout_core));
 INVx1_ASAP7_75t_R _007_ (.A(q0),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R \u_sched.take$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n5),
    .QN(q3));
 DFFHQNx1_ASAP7_75t_R \u_regs.freeze$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n5),
    .QN(q4));
 tinyram_4x2 \u_input.u_samples.u_ram  (.clk(clknet_0_clk),
    .we_in(en_buffered),
    .addr_in({q3,
    q4}),
    .wd_in({din_buffered,
    q1}),
    .rd_out({m1,
    m0}));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(m0),
    .Y(n6));
 DFFHQNx1_ASAP7_75t_R \u_output.sym_data[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(n6),
    .QN(q5));
 TIELOx1_ASAP7_75t_R _008_ (.L(low));
 BUFx2_ASAP7_75t_R _009_ (.A(low),
    .Y(flag));
 TIELOx1_ASAP7_75t_R spare_x00y00_tielo (.L(spare_x00y00_low));
 INVx1_ASAP7_75t_R spare_x00y00_inv_small (.A(spare_x00y00_low));
endmodule

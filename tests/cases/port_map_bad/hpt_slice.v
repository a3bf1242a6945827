module hpt_slice (clk,
    scan_en,
    bist_fail,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 output [3:0] bist_fail;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clknet_0_clk;
 wire fail_0_n;
 wire fail_1_n;
 wire fail_2_n;
 wire fail_3_n;
 wire fail_2_late;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \g_way[0].u_way.bist_fail$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(fail_0_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \g_way[1].u_way.bist_fail$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(fail_1_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \g_way[2].u_way.bist_fail$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(fail_2_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \g_way[3].u_way.bist_fail$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(fail_3_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_R fail_0_inv (.A(fail_0_n),
    .Y(bist_fail[0]));
 INVx1_ASAP7_75t_R fail_1_inv (.A(fail_1_n),
    .Y(bist_fail[1]));
 INVx1_ASAP7_75t_R fail_2_inv (.A(fail_2_n),
    .Y(bist_fail[2]));
 INVx1_ASAP7_75t_R fail_3_inv (.A(fail_3_n),
    .Y(bist_fail[3]));
 SDFHx1_ASAP7_75t_R \g_way[0].u_way.collar_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(scan_out[0]),
    .D(1'b0),
    .SE(scan_en),
    .SI(fail_0_n));
 SDFHx1_ASAP7_75t_R \g_way[1].u_way.collar_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(scan_out[1]),
    .D(1'b0),
    .SE(scan_en),
    .SI(fail_1_n));
 SDFHx1_ASAP7_75t_R \g_way[2].u_way.collar_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(fail_2_late),
    .D(fail_2_n),
    .SE(scan_en),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R scan_out_2_buf (.A(fail_2_late),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \g_way[3].u_way.collar_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(scan_out[3]),
    .D(1'b0),
    .SE(scan_en),
    .SI(fail_3_n));
 fakeregfile_128x64 \g_way[0].u_way.u_ram  ();
 fakeregfile_128x64 \g_way[1].u_way.u_ram  ();
 fakeregfile_128x64 \g_way[2].u_way.u_ram  ();
endmodule

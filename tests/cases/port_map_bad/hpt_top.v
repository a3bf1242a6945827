module hpt_top (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    snoop0_valid,
    snoop0_addr,
    axi_awready,
    axi_wready,
    axi_bvalid,
    axi_bid,
    axi_bresp,
    axi_awid,
    axi_awaddr,
    axi_awlen,
    axi_awsize,
    axi_awburst,
    axi_awvalid,
    axi_wdata,
    axi_wstrb,
    axi_wlast,
    axi_wvalid,
    axi_bready,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_mode,
    bist_mode,
    bist_start,
    bist_done,
    bist_fail,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input snoop0_valid;
 input snoop0_addr;
 input axi_awready;
 input axi_wready;
 input axi_bvalid;
 input axi_bid;
 input axi_bresp;
 output axi_awid;
 output axi_awaddr;
 output axi_awlen;
 output axi_awsize;
 output axi_awburst;
 output axi_awvalid;
 output axi_wdata;
 output axi_wstrb;
 output axi_wlast;
 output axi_wvalid;
 output axi_bready;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 input scan_mode;
 input bist_mode;
 input bist_start;
 output bist_done;
 output bist_fail;
 input [19:0] scan_in;
 output [19:0] scan_out;

 wire clknet_0_clk;
 wire copy_lost_n;
 wire lockup_q;
 wire staging_fail_0_n;
 wire staging_fail_1_n;
 wire slice_0_fail_0;
 wire slice_0_fail_1;
 wire slice_0_fail_2;
 wire slice_0_fail_3;
 wire slice_1_fail_0;
 wire slice_1_fail_1;
 wire slice_1_fail_2;
 wire slice_1_fail_3;
 wire slice_2_fail_0;
 wire slice_2_fail_1;
 wire slice_2_fail_2;
 wire slice_2_fail_3;
 wire slice_3_fail_0;
 wire slice_3_fail_1;
 wire slice_3_fail_2;
 wire slice_3_fail_3;
 wire flag_0_n;
 wire flag_1_n;
 wire flag_2_n;
 wire flag_3_n;
 wire flag_5_n;
 wire flag_6_n;
 wire flag_7_n;
 wire flag_8_n;
 wire flag_10_n;
 wire flag_11_n;
 wire flag_12_n;
 wire flag_13_n;
 wire flag_15_n;
 wire flag_16_n;
 wire flag_17_n;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 hpt_slice u_slice0 (.clk(clknet_0_clk),
    .scan_en(scan_en),
    .bist_fail({slice_0_fail_3,
    slice_0_fail_2,
    slice_0_fail_1,
    slice_0_fail_0}),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]));
 hpt_slice u_slice1 (.clk(clknet_0_clk),
    .scan_en(scan_en),
    .bist_fail({slice_1_fail_3,
    slice_1_fail_2,
    slice_1_fail_1,
    slice_1_fail_0}),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]));
 hpt_slice u_slice2 (.clk(clknet_0_clk),
    .scan_en(scan_en),
    .bist_fail({slice_2_fail_3,
    slice_2_fail_2,
    slice_2_fail_1,
    slice_2_fail_0}),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]));
 hpt_slice u_slice3 (.clk(clknet_0_clk),
    .scan_en(scan_en),
    .bist_fail({slice_3_fail_3,
    slice_3_fail_2,
    slice_3_fail_1,
    slice_3_fail_0}),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[0]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_0_n),
    .D(slice_0_fail_0),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[1]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_1_n),
    .D(slice_0_fail_1),
    .SE(scan_en),
    .SI(flag_0_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[2]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_2_n),
    .D(slice_0_fail_2),
    .SE(scan_en),
    .SI(flag_1_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[3]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_3_n),
    .D(slice_0_fail_3),
    .SE(scan_en),
    .SI(flag_2_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[4]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(scan_out[16]),
    .D(slice_1_fail_0),
    .SE(scan_en),
    .SI(flag_3_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[5]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_5_n),
    .D(slice_1_fail_1),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[6]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_6_n),
    .D(slice_1_fail_2),
    .SE(scan_en),
    .SI(flag_5_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[7]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_7_n),
    .D(slice_1_fail_3),
    .SE(scan_en),
    .SI(flag_6_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[8]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_8_n),
    .D(slice_2_fail_0),
    .SE(scan_en),
    .SI(flag_7_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[9]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(scan_out[17]),
    .D(slice_2_fail_1),
    .SE(scan_en),
    .SI(flag_8_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[10]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_10_n),
    .D(slice_2_fail_2),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[11]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_11_n),
    .D(slice_2_fail_3),
    .SE(scan_en),
    .SI(flag_10_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[12]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_12_n),
    .D(slice_3_fail_0),
    .SE(scan_en),
    .SI(flag_11_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[13]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_13_n),
    .D(slice_3_fail_1),
    .SE(scan_en),
    .SI(flag_12_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[14]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(scan_out[18]),
    .D(slice_3_fail_2),
    .SE(scan_en),
    .SI(flag_13_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[15]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_15_n),
    .D(slice_3_fail_3),
    .SE(scan_en),
    .SI(lockup_q));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[16]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_16_n),
    .D(staging_fail_0_n),
    .SE(scan_en),
    .SI(flag_15_n));
 SDFHx1_ASAP7_75t_R \u_bist_ctrl.fail_flags[17]$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(flag_17_n),
    .D(staging_fail_1_n),
    .SE(scan_en),
    .SI(flag_16_n));
 SDFHx1_ASAP7_75t_R \u_staging.g_ram[0].u_ram.bist_fail$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(staging_fail_0_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(flag_17_n));
 SDFHx1_ASAP7_75t_R \u_staging.g_ram[1].u_ram.bist_fail$_SDFFE_PP0P_  (.CLK(clknet_0_clk),
    .QN(staging_fail_1_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(staging_fail_0_n));
 BUFx2_ASAP7_75t_R scan_out_19_buf (.A(staging_fail_1_n),
    .Y(scan_out[19]));
 SDFHx1_ASAP7_75t_R \u_regs.copy_lost[1]$_SDFFE_PP0P_  (.CLK(ring_clk),
    .QN(copy_lost_n),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[19]));
 DLLx1_ASAP7_75t_R \u_regs.copy_lost[1]$_SDFFE_PP0P__lockup  (.CLK(ring_clk),
    .D(copy_lost_n),
    .Q(lockup_q));
 fakeram7_64x256 \u_staging.g_ram[0].u_ram.u_ram  ();
 fakeram7_64x256 \u_staging.g_ram[1].u_ram.u_ram  ();
endmodule

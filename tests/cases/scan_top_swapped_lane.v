module crs_top (core_clk,
    core_rst_n,
    ring_clk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input scan_en;
 input scan_mode;
 input [32:0] scan_in;
 output [32:0] scan_out;

 wire scan_enable;
 wire lane0_si0;
 wire lane1_si0;
 wire lane2_si0;
 wire lane3_si0;
 wire lane4_si0;
 wire lane5_si0;
 wire lane6_si0;
 wire q28_0;
 wire q28_1;
 wire q28_2;
 wire so28;
 wire q29_0;
 wire q29_1;
 wire q29_2;
 wire so29;
 wire q30_0;
 wire q30_1;
 wire q30_2;
 wire so30;
 wire q31_0;
 wire q31_1;
 wire q31_2;
 wire so31;
 wire q32_0;
 wire q32_1;
 wire so32;

 BUFx4_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_R scan_hop_1 (.A(scan_in[0]),
    .Y(lane0_si0));
 crs_lane \g_lane[0].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    lane0_si0}),
    .scan_out({scan_out[3],
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_R scan_hop_2 (.A(scan_in[4]),
    .Y(lane1_si0));
 crs_lane \g_lane[1].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    lane1_si0}),
    .scan_out({scan_out[7],
    scan_out[6],
    scan_out[5],
    scan_out[4]}));
 BUFx2_ASAP7_75t_R scan_hop_3 (.A(scan_in[8]),
    .Y(lane2_si0));
 crs_lane \g_lane[2].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[11],
    scan_in[10],
    scan_in[9],
    lane2_si0}),
    .scan_out({scan_out[11],
    scan_out[10],
    scan_out[9],
    scan_out[8]}));
 BUFx2_ASAP7_75t_R scan_hop_4 (.A(scan_in[12]),
    .Y(lane3_si0));
 crs_lane \g_lane[3].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    lane3_si0}),
    .scan_out({scan_out[15],
    scan_out[13],
    scan_out[14],
    scan_out[12]}));
 BUFx2_ASAP7_75t_R scan_hop_5 (.A(scan_in[16]),
    .Y(lane4_si0));
 crs_lane \g_lane[4].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[19],
    scan_in[18],
    scan_in[17],
    lane4_si0}),
    .scan_out({scan_out[19],
    scan_out[18],
    scan_out[17],
    scan_out[16]}));
 BUFx2_ASAP7_75t_R scan_hop_6 (.A(scan_in[20]),
    .Y(lane5_si0));
 crs_lane \g_lane[5].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[23],
    scan_in[22],
    scan_in[21],
    lane5_si0}),
    .scan_out({scan_out[23],
    scan_out[22],
    scan_out[21],
    scan_out[20]}));
 BUFx2_ASAP7_75t_R scan_hop_7 (.A(scan_in[24]),
    .Y(lane6_si0));
 crs_lane \g_lane[6].u_lane  (.core_clk(core_clk),
    .core_srst_n(core_rst_n),
    .scan_en(scan_enable),
    .scan_mode(scan_mode),
    .scan_in({scan_in[27],
    scan_in[26],
    scan_in[25],
    lane6_si0}),
    .scan_out({scan_out[27],
    scan_out[26],
    scan_out[25],
    scan_out[24]}));
 SDFHx1_ASAP7_75t_R \u_gatherer.f28_0$_DFF_P_  (.CLK(core_clk),
    .QN(q28_0),
    .D(q28_0),
    .SE(scan_enable),
    .SI(scan_in[28]));
 SDFHx1_ASAP7_75t_R \u_gatherer.f28_1$_DFF_P_  (.CLK(core_clk),
    .QN(q28_1),
    .D(q28_1),
    .SE(scan_enable),
    .SI(q28_0));
 SDFHx1_ASAP7_75t_R \u_gatherer.f28_2$_DFF_P_  (.CLK(core_clk),
    .QN(q28_2),
    .D(q28_2),
    .SE(scan_enable),
    .SI(q28_1));
 BUFx2_ASAP7_75t_R output28 (.A(q28_2),
    .Y(so28));
 SDFHx1_ASAP7_75t_R \u_gatherer.f29_0$_DFF_P_  (.CLK(core_clk),
    .QN(q29_0),
    .D(q29_0),
    .SE(scan_enable),
    .SI(scan_in[29]));
 SDFHx1_ASAP7_75t_R \u_gatherer.f29_1$_DFF_P_  (.CLK(core_clk),
    .QN(q29_1),
    .D(q29_1),
    .SE(scan_enable),
    .SI(q29_0));
 SDFHx1_ASAP7_75t_R \u_gatherer.f29_2$_DFF_P_  (.CLK(core_clk),
    .QN(q29_2),
    .D(q29_2),
    .SE(scan_enable),
    .SI(q29_1));
 BUFx2_ASAP7_75t_R output29 (.A(q29_2),
    .Y(so29));
 SDFHx1_ASAP7_75t_R \u_gatherer.f30_0$_DFF_P_  (.CLK(core_clk),
    .QN(q30_0),
    .D(q30_0),
    .SE(scan_enable),
    .SI(scan_in[30]));
 SDFHx1_ASAP7_75t_R \u_gatherer.f30_1$_DFF_P_  (.CLK(core_clk),
    .QN(q30_1),
    .D(q30_1),
    .SE(scan_enable),
    .SI(q30_0));
 SDFHx1_ASAP7_75t_R \u_gatherer.f30_2$_DFF_P_  (.CLK(core_clk),
    .QN(q30_2),
    .D(q30_2),
    .SE(scan_enable),
    .SI(q30_1));
 BUFx2_ASAP7_75t_R output30 (.A(q30_2),
    .Y(so30));
 SDFHx1_ASAP7_75t_R \u_gatherer.f31_0$_DFF_P_  (.CLK(core_clk),
    .QN(q31_0),
    .D(q31_0),
    .SE(scan_enable),
    .SI(scan_in[31]));
 SDFHx1_ASAP7_75t_R \u_gatherer.f31_1$_DFF_P_  (.CLK(core_clk),
    .QN(q31_1),
    .D(q31_1),
    .SE(scan_enable),
    .SI(q31_0));
 SDFHx1_ASAP7_75t_R \u_gatherer.f31_2$_DFF_P_  (.CLK(core_clk),
    .QN(q31_2),
    .D(q31_2),
    .SE(scan_enable),
    .SI(q31_1));
 BUFx2_ASAP7_75t_R output31 (.A(q31_2),
    .Y(so31));
 SDFHx1_ASAP7_75t_R \u_ring_master.f32_0$_DFF_P_  (.CLK(ring_clk),
    .QN(q32_0),
    .D(q32_0),
    .SE(scan_enable),
    .SI(scan_in[32]));
 SDFHx1_ASAP7_75t_R \u_ring_master.f32_1$_DFF_P_  (.CLK(ring_clk),
    .QN(q32_1),
    .D(q32_1),
    .SE(scan_enable),
    .SI(q32_0));
 BUFx2_ASAP7_75t_R output32 (.A(q32_1),
    .Y(so32));
 assign scan_out[28] = so28;
 assign scan_out[29] = so29;
 assign scan_out[30] = so30;
 assign scan_out[31] = so31;
 assign scan_out[32] = so32;
endmodule

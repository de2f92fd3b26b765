module crs_lane (core_clk,
    core_srst_n,
    lane_id,
    bus_valid,
    bus_ready,
    bus_data,
    bus_first,
    bus_last,
    bus_bytes,
    bus_info,
    bus_credit,
    link_valid,
    link_ready,
    link_data,
    link_user,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_srst_n;
 input [2:0] lane_id;
 input bus_valid;
 output bus_ready;
 input [255:0] bus_data;
 input bus_first;
 input bus_last;
 input [5:0] bus_bytes;
 input [67:0] bus_info;
 output bus_credit;
 output link_valid;
 input link_ready;
 output [63:0] link_data;
 output [66:0] link_user;
 input ring_in_valid;
 input [63:0] ring_in_data;
 output ring_out_valid;
 output [63:0] ring_out_data;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire reset_active;
 wire credit_next_n;
 wire link_hold;
 wire ring_next_n;

 INVx1_ASAP7_75t_R \u_record_buffer._1_  (.A(core_srst_n),
    .Y(reset_active));
 DFFHQNx1_ASAP7_75t_R \u_record_buffer.ready_n$_DFF_P_  (.CLK(core_clk),
    .D(reset_active),
    .QN(bus_ready));
 NAND2xp5_ASAP7_75t_R \u_record_buffer._2_  (.A(bus_valid),
    .B(core_srst_n),
    .Y(credit_next_n));
 DFFHQNx1_ASAP7_75t_R \u_record_buffer.credit_n$_DFF_P_  (.CLK(core_clk),
    .D(credit_next_n),
    .QN(bus_credit));
 INVx1_ASAP7_75t_R \u_column_writer._1_  (.A(link_valid),
    .Y(link_hold));
 DFFHQNx1_ASAP7_75t_R \u_column_writer.valid_n$_DFF_P_  (.CLK(core_clk),
    .D(link_hold),
    .QN(link_valid));
 NAND2xp5_ASAP7_75t_R \u_ring_node._1_  (.A(ring_in_valid),
    .B(core_srst_n),
    .Y(ring_next_n));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.valid_n$_DFF_P_  (.CLK(core_clk),
    .D(ring_next_n),
    .QN(ring_out_valid));
 assign link_data = 64'h0;
 assign link_user = 67'h0;
 assign ring_out_data = 64'h0;
 assign scan_out = 4'h0;
endmodule

module crs_top
  import crs_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     rec_tvalid,
  output logic                     rec_tready,
  input  logic [511:0]             rec_tdata,
  input  logic [63:0]              rec_tkeep,
  input  logic                     rec_tlast,

  output logic                     col_tvalid,
  input  logic                     col_tready,
  output logic [511:0]             col_tdata,
  output logic [63:0]              col_tkeep,
  output logic [8*LINK_USER_W-1:0] col_tuser,
  output logic                     col_tlast,

  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  // the strip's own chain inputs are joined after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*LANES+4:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*LANES+4:0]       scan_out
);

  localparam int W = (LANES + 1) / 2;
  localparam int E = LANES - W;

  logic                              core_srst_n;

  logic                              run;
  logic                              mode_rdw;
  logic [13:0]                       reclen;
  logic                              framer_idle;
  logic                              gatherer_empty;
  logic                              error_trunc;
  logic                              error_rdw;
  logic                              error_keep;
  logic                              record_framed;

  logic                              west_valid;
  logic [SIDE_BEAT_W-1:0]            west_beat;
  logic                              east_valid;
  logic [SIDE_BEAT_W-1:0]            east_beat;
  logic [W-1:0]                      west_credit [W];
  logic [E-1:0]                      east_credit [E];

  // per lane, the beat its slice passes outward and its reset
  logic                              outward_valid [LANES];
  logic [SIDE_BEAT_W-1:0]            outward_beat [LANES];
  logic                              lane_srst_n [LANES];

  logic [LANES-1:0]                  link_valid;
  logic [LANES-1:0]                  link_ready;
  logic [LANES-1:0][63:0]            link_data;
  logic [LANES-1:0][LINK_USER_W-1:0] link_user;

  logic                              node_out_valid;
  logic [RING_W-1:0]                 node_out_data;
  logic                              lane_ring_valid [LANES];
  logic [RING_W-1:0]                 lane_ring_data [LANES];

  // registers, resets and the ring
  crs_ring_master #(.LANES(LANES)) u_ring_master (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .core_srst_n    (core_srst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_out_valid (node_out_valid),
    .node_out_data  (node_out_data),
    .node_in_valid  (lane_ring_valid[LANES-1]),
    .node_in_data   (lane_ring_data[LANES-1]),
    .run            (run),
    .mode_rdw       (mode_rdw),
    .reclen         (reclen),
    .framer_idle    (framer_idle),
    .gatherer_empty (gatherer_empty),
    .error_trunc    (error_trunc),
    .error_rdw      (error_rdw),
    .error_keep     (error_keep),
    .record_framed  (record_framed)
  );

  crs_framer #(.LANES(LANES)) u_framer (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tkeep     (rec_tkeep),
    .rec_tlast     (rec_tlast),
    .run           (run),
    .mode_rdw      (mode_rdw),
    .reclen        (reclen),
    .idle          (framer_idle),
    .error_trunc   (error_trunc),
    .error_rdw     (error_rdw),
    .error_keep    (error_keep),
    .record_framed (record_framed),
    .west_valid    (west_valid),
    .west_beat     (west_beat),
    .east_valid    (east_valid),
    .east_beat     (east_beat),
    .west_credit   (west_credit[W-1]),
    .east_credit   (east_credit[0])
  );

  crs_gatherer #(.LANES(LANES)) u_gatherer (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .scan_en     (scan_en),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_data   (link_data),
    .link_user   (link_user),
    .col_tvalid  (col_tvalid),
    .col_tready  (col_tready),
    .col_tdata   (col_tdata),
    .col_tkeep   (col_tkeep),
    .col_tuser   (col_tuser),
    .col_tlast   (col_tlast),
    .empty       (gatherer_empty)
  );

  // lanes with their bus slices, each side chained from the center outward
  for (genvar k = 0; k < LANES; k++) begin : g_lane

    logic                   inward_valid;
    logic [SIDE_BEAT_W-1:0] inward_beat;
    logic                   inward_srst_n;
    logic                   ring_valid;
    logic [RING_W-1:0]      ring_data;

    logic                   bus_valid;
    logic [255:0]           bus_data;
    logic                   bus_first;
    logic                   bus_last;
    logic [5:0]             bus_bytes;
    logic [67:0]            bus_info;
    logic                   bus_ready;
    logic                   bus_credit;

    if (k == W - 1) begin : g_west_center
      assign inward_valid = west_valid;
      assign inward_beat = west_beat;
      assign inward_srst_n = core_srst_n;
    end else if (k == W) begin : g_east_center
      assign inward_valid = east_valid;
      assign inward_beat = east_beat;
      assign inward_srst_n = core_srst_n;
    end else if (k < W) begin : g_west_outer
      assign inward_valid = outward_valid[k+1];
      assign inward_beat = outward_beat[k+1];
      assign inward_srst_n = lane_srst_n[k+1];
    end else begin : g_east_outer
      assign inward_valid = outward_valid[k-1];
      assign inward_beat = outward_beat[k-1];
      assign inward_srst_n = lane_srst_n[k-1];
    end

    if (k < W) begin : g_west
      logic [W-1:0] credit_outer;

      if (k == 0) begin : g_end
        assign credit_outer = '0;
      end else begin : g_chain
        assign credit_outer = west_credit[k-1];
      end

      crs_bus_slice #(.SIDE_LANES(W), .TAP(k)) u_slice (
        .core_clk    (core_clk),
        .reset_in_n  (inward_srst_n),
        .reset_out_n (lane_srst_n[k]),
        .up_valid    (inward_valid),
        .up_beat     (inward_beat),
        .down_valid  (outward_valid[k]),
        .down_beat   (outward_beat[k]),
        .bus_valid   (bus_valid),
        .bus_data    (bus_data),
        .bus_first   (bus_first),
        .bus_last    (bus_last),
        .bus_bytes   (bus_bytes),
        .bus_info    (bus_info),
        .bus_ready   (bus_ready),
        .bus_credit  (bus_credit),
        .credit_in   (credit_outer),
        .credit_out  (west_credit[k])
      );
    end else begin : g_east
      logic [E-1:0] credit_outer;

      if (k == LANES - 1) begin : g_end
        assign credit_outer = '0;
      end else begin : g_chain
        assign credit_outer = east_credit[k-W+1];
      end

      crs_bus_slice #(.SIDE_LANES(E), .TAP(k - W)) u_slice (
        .core_clk    (core_clk),
        .reset_in_n  (inward_srst_n),
        .reset_out_n (lane_srst_n[k]),
        .up_valid    (inward_valid),
        .up_beat     (inward_beat),
        .down_valid  (outward_valid[k]),
        .down_beat   (outward_beat[k]),
        .bus_valid   (bus_valid),
        .bus_data    (bus_data),
        .bus_first   (bus_first),
        .bus_last    (bus_last),
        .bus_bytes   (bus_bytes),
        .bus_info    (bus_info),
        .bus_ready   (bus_ready),
        .bus_credit  (bus_credit),
        .credit_in   (credit_outer),
        .credit_out  (east_credit[k-W])
      );
    end

    // internal ring from the master through the west lanes outward, then the east lanes outward
    if (k == W - 1) begin : g_ring_first
      assign ring_valid = node_out_valid;
      assign ring_data = node_out_data;
    end else if (k == W) begin : g_ring_turn
      assign ring_valid = lane_ring_valid[0];
      assign ring_data = lane_ring_data[0];
    end else if (k < W) begin : g_ring_west
      assign ring_valid = lane_ring_valid[k+1];
      assign ring_data = lane_ring_data[k+1];
    end else begin : g_ring_east
      assign ring_valid = lane_ring_valid[k-1];
      assign ring_data = lane_ring_data[k-1];
    end

    crs_lane u_lane (
      .core_clk       (core_clk),
      .core_srst_n    (lane_srst_n[k]),
      .lane_id        (3'(k)),
      .bus_valid      (bus_valid),
      .bus_ready      (bus_ready),
      .bus_data       (bus_data),
      .bus_first      (bus_first),
      .bus_last       (bus_last),
      .bus_bytes      (bus_bytes),
      .bus_info       (bus_info),
      .bus_credit     (bus_credit),
      .link_valid     (link_valid[k]),
      .link_ready     (link_ready[k]),
      .link_data      (link_data[k]),
      .link_user      (link_user[k]),
      .ring_in_valid  (ring_valid),
      .ring_in_data   (ring_data),
      .ring_out_valid (lane_ring_valid[k]),
      .ring_out_data  (lane_ring_data[k]),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .scan_in        (scan_in[4*k +: 4]),
      .scan_out       (scan_out[4*k +: 4])
    );
  end

  // the strip's own chains are stitched after placement
  assign scan_out[4*LANES +: 5] = '0;

endmodule

module crs_ring_master
  import crs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_mode,
  output logic              core_srst_n,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  output logic              node_out_valid,
  output logic [RING_W-1:0] node_out_data,
  input  logic              node_in_valid,
  // only kind, status and data of a returning message matter
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_W-1:0] node_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              run,
  output logic              mode_rdw,
  output logic [13:0]       reclen,
  input  logic              framer_idle,
  input  logic              gatherer_empty,
  input  logic              error_trunc,
  input  logic              error_rdw,
  input  logic              error_keep,
  input  logic              record_framed
);

  localparam int W = (LANES + 1) / 2;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_DISPATCH,
    CORE_NODE
  } core_state_t;

  logic        ring_srst_n;
  logic        core_srst_ring_n;
  logic        ring_srst_core_n;
  logic        crossing_srst_n;
  logic        crossing_active;

  logic        request_toggle;
  logic        request_write;
  logic [3:0]  request_unit;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;

  core_state_t state;
  logic        command_write;
  logic [3:0]  command_unit;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic [2:0]  command_status;
  logic [3:0]  node_hop;
  logic        unit_strip;
  logic        unit_lane;
  logic        start;
  logic        finish;
  logic        register_access;
  logic [2:0]  register_status;
  logic [31:0] register_data;

  logic        node_return_valid;
  logic [1:0]  node_return_kind;
  logic [2:0]  node_return_status;
  logic [31:0] node_return_data;

  // resets
  crs_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_srst_n)
  );

  crs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_srst_n)
  );

  crs_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_srst_ring_n)
  );

  crs_reset_sync u_ring_reset_core (
    .clk         (core_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_srst_core_n)
  );

  // ring side
  crs_ring_stop u_stop (
    .ring_clk           (ring_clk),
    .ring_srst_n        (ring_srst_n),
    .core_active        (core_srst_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_unit       (request_unit),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_sync),
    .response_status    (command_status),
    .response_data      (command_data)
  );

  crs_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  crs_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // core side of the crossing
  assign crossing_srst_n = core_srst_n && ring_srst_core_n;
  assign start = crossing_active && (state == CORE_IDLE) && (request_sync != request_seen);

  // a registered copy keeps the reset tree out of the command's load enables
  always_ff @(posedge core_clk) begin
    crossing_active <= crossing_srst_n;
  end

  // a ring reset leaves a command in progress to finish. it lasts far less than the shortest
  // reset, so its acknowledge falls while the crossing is still held and is dropped.
  always_ff @(posedge core_clk) begin
    if (!crossing_srst_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (start) begin
      request_seen <= request_sync;
    end else if (finish) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // command, decoded a cycle ahead of its dispatch
  assign register_access = (state == CORE_DISPATCH) && unit_strip;
  assign finish = ((state == CORE_DISPATCH) && !unit_lane)
               || ((state == CORE_NODE) && node_return_valid);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      state <= CORE_IDLE;
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= 1'b0;
      case (state)
        CORE_IDLE: begin
          if (start) begin
            state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          state <= CORE_DISPATCH;
        end
        CORE_DISPATCH: begin
          if (finish) begin
            state <= CORE_IDLE;
          end else begin
            node_out_valid <= 1'b1;
            state <= CORE_NODE;
          end
        end
        default: begin
          if (finish) begin
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == CORE_DECODE) begin
      unit_strip <= command_unit == 4'd0;
      unit_lane <= (command_unit != 4'd0) && (command_unit <= 4'(LANES));
    end
  end

  // the command's data becomes the answer's data
  always_ff @(posedge core_clk) begin
    if (start) begin
      command_write <= request_write;
      command_unit <= request_unit;
      command_address <= request_address;
      command_data <= request_data;
    end else if (register_access) begin
      command_status <= register_status;
      if (!command_write && (register_status == STATUS_DONE)) begin
        command_data <= register_data;
      end
    end else if ((state == CORE_DISPATCH) && !unit_lane) begin
      command_status <= STATUS_NO_REGISTER;
    end else if ((state == CORE_NODE) && node_return_valid) begin
      command_status <= (node_return_kind == KIND_RESPONSE) ? node_return_status : STATUS_ERROR;
      command_data <= node_return_data;
    end
  end

  // hop count, west lanes from the center outward first, then the east lanes
  always_ff @(posedge core_clk) begin
    if (state == CORE_DECODE) begin
      if (command_unit <= 4'(W)) begin
        node_hop <= 4'(W) - command_unit;
      end else begin
        node_hop <= command_unit - 4'd1;
      end
    end
  end

  always_comb begin
    node_out_data = '0;
    node_out_data[RING_KIND +: 2] = KIND_REQUEST;
    node_out_data[RING_WRITE] = command_write;
    node_out_data[RING_HOP +: 4] = node_hop;
    node_out_data[RING_UNIT +: 4] = command_unit;
    node_out_data[RING_ADDRESS +: 10] = command_address;
    node_out_data[RING_DATA +: 32] = command_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      node_return_valid <= 1'b0;
    end else begin
      node_return_valid <= node_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    node_return_kind <= node_in_data[RING_KIND +: 2];
    node_return_status <= node_in_data[RING_STATUS +: 3];
    node_return_data <= node_in_data[RING_DATA +: 32];
  end

  // strip registers
  crs_ring_registers #(.LANES(LANES)) u_registers (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .decode         (state == CORE_DECODE),
    .access         (register_access),
    .write          (command_write),
    .address        (command_address),
    .write_data     (command_data[13:0]),
    .status         (register_status),
    .read_data      (register_data),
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

endmodule

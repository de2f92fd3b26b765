module crs_bus_slice
  import crs_pkg::*;
#(
  parameter int SIDE_LANES = 4,
  parameter int TAP = 0
) (
  input  logic                   core_clk,
  input  logic                   reset_in_n,
  output logic                   reset_out_n,

  input  logic                   up_valid,
  input  logic [SIDE_BEAT_W-1:0] up_beat,
  output logic                   down_valid,
  output logic [SIDE_BEAT_W-1:0] down_beat,

  output logic                   bus_valid,
  output logic [255:0]           bus_data,
  output logic                   bus_first,
  output logic                   bus_last,
  output logic [5:0]             bus_bytes,
  output logic [67:0]            bus_info,
  input  logic                   bus_ready,
  input  logic                   bus_credit,

  input  logic [SIDE_LANES-1:0]  credit_in,
  output logic [SIDE_LANES-1:0]  credit_out
);

  localparam logic [1:0] TAP_LANE = 2'(TAP);

  // fields of the incoming beat
  logic        mine;
  logic        start_valid;
  logic [1:0]  start_lane;
  logic [4:0]  start_byte;
  logic        end_valid;
  logic [1:0]  end_lane;
  logic [5:0]  end_bytes;
  logic        rec0_mine;
  logic        rec1_mine;
  logic [13:0] rec0_length;
  logic [13:0] rec1_length;

  assign mine = up_beat[SIDE_MASK + TAP];
  assign start_valid = up_beat[SIDE_START_VALID];
  assign start_lane = up_beat[SIDE_START_LANE +: 2];
  assign start_byte = up_beat[SIDE_START_BYTE +: 5];
  assign end_valid = up_beat[SIDE_END_VALID];
  assign end_lane = up_beat[SIDE_END_LANE +: 2];
  assign end_bytes = up_beat[SIDE_END_BYTES +: 6];
  assign rec0_mine = up_beat[SIDE_REC0_VALID] & (up_beat[SIDE_REC0_LANE +: 2] == TAP_LANE);
  assign rec1_mine = up_beat[SIDE_REC1_VALID] & (up_beat[SIDE_REC1_LANE +: 2] == TAP_LANE);
  assign rec0_length = up_beat[SIDE_REC0_LENGTH +: 14];
  assign rec1_length = up_beat[SIDE_REC1_LENGTH +: 14];

  // batch end of this lane
  // The end field holds the last batch end of the beat. A batch of this lane that is carried
  // into a beat where another lane's batch starts ends where that batch starts.
  logic explicit_end;
  logic implied_end;

  assign explicit_end = end_valid & (end_lane == TAP_LANE);
  assign implied_end = mine & start_valid & (start_lane != TAP_LANE);

  // credits toward the center, with this lane's pulse in its place
  logic [SIDE_LANES-1:0] credit_next;

  always_comb begin
    credit_next = credit_in;
    credit_next[TAP] = bus_credit;
  end

  // control
  always_ff @(posedge core_clk) begin
    if (!reset_in_n) begin
      down_valid <= 1'b0;
      bus_valid <= 1'b0;
      credit_out <= '0;
    end else begin
      down_valid <= up_valid;
      bus_valid <= up_valid & mine & bus_ready;
      credit_out <= credit_next;
    end
  end

  always_ff @(posedge core_clk) begin
    reset_out_n <= reset_in_n;
  end

  // beat pass-on and lane port
  logic       first_q;
  logic       last_q;
  logic [5:0] bytes_q;
  logic       file_end_q;
  logic       rec0_valid_q;
  logic       rec1_valid_q;
  logic [13:0] rec0_length_q;
  logic [13:0] rec1_length_q;

  always_ff @(posedge core_clk) begin
    down_beat <= up_beat;
    first_q <= start_valid & (start_lane == TAP_LANE);
    last_q <= explicit_end | implied_end;
    bytes_q <= explicit_end ? end_bytes : {1'b0, start_byte};
    file_end_q <= explicit_end & up_beat[SIDE_FILE_END];
    rec0_valid_q <= rec0_mine | rec1_mine;
    rec1_valid_q <= rec0_mine & rec1_mine;
    rec0_length_q <= rec0_mine ? rec0_length : rec1_length;
    rec1_length_q <= rec1_length;
  end

  // data, start byte and first sequence number share the pass-on flops
  assign bus_data = down_beat[SIDE_DATA +: 256];
  assign bus_first = first_q;
  assign bus_last = last_q;
  assign bus_bytes = bytes_q;
  assign bus_info[INFO_START_BYTE +: 5] = down_beat[SIDE_START_BYTE +: 5];
  assign bus_info[INFO_FIRST_SEQ +: 32] = down_beat[SIDE_FIRST_SEQ +: 32];
  assign bus_info[INFO_REC0_VALID] = rec0_valid_q;
  assign bus_info[INFO_REC0_LENGTH +: 14] = rec0_length_q;
  assign bus_info[INFO_REC1_VALID] = rec1_valid_q;
  assign bus_info[INFO_REC1_LENGTH +: 14] = rec1_length_q;
  assign bus_info[INFO_FILE_END] = file_end_q;

endmodule

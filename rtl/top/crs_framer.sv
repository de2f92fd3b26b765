module crs_framer
  import crs_pkg::*;
#(
  parameter int LANES = 8,
  parameter int DEPTH = 16
) (
  input  logic                   core_clk,
  input  logic                   core_srst_n,
  input  logic                   scan_en,

  input  logic                   rec_tvalid,
  output logic                   rec_tready,
  input  logic [511:0]           rec_tdata,
  input  logic [63:0]            rec_tkeep,
  input  logic                   rec_tlast,

  input  logic                   run,
  input  logic                   mode_rdw,
  input  logic [13:0]            reclen,

  output logic                   idle,
  output logic                   error_trunc,
  output logic                   error_rdw,
  output logic                   error_keep,
  output logic                   record_framed,

  output logic                   west_valid,
  output logic [SIDE_BEAT_W-1:0] west_beat,
  output logic                   east_valid,
  output logic [SIDE_BEAT_W-1:0] east_beat,

  input  logic [(LANES+1)/2-1:0] west_credit,
  input  logic [LANES/2-1:0]     east_credit
);

  localparam int W = (LANES + 1) / 2;
  localparam int EW = $clog2(DEPTH);
  localparam int PW = EW + 1;
  localparam int RW = $clog2(LANES);

  // Each side needs two lanes at least, so that consecutive batches of a side go to different
  // lanes, and the side bus has two bits of lane index.
  if (LANES < 4 || LANES > 8 || DEPTH < 8 || (DEPTH & (DEPTH - 1)) != 0) begin : g_bad_parameters
    $error("crs_framer: LANES must be 4 to 8 and DEPTH a power of two of at least 8");
  end

  typedef struct packed {
    logic [PW-1:0] pointer;
    logic [4:0]    offset;
  } place_t;

  // queue pointers count beats modulo twice the depth
  function automatic logic [PW-1:0] pointer_next(input logic [PW-1:0] pointer);
    return pointer + 1'b1;
  endfunction

  function automatic logic [PW-1:0] pointer_previous(input logic [PW-1:0] pointer);
    return pointer - 1'b1;
  endfunction

  function automatic logic [PW-1:0] pointer_distance(input logic [PW-1:0] later,
                                                     input logic [PW-1:0] earlier);
    return later - earlier;
  endfunction

  function automatic place_t advance(input place_t place, input logic [6:0] length);
    logic [6:0] sum;
    place_t     moved;
    sum = {2'b00, place.offset} + length;
    moved.offset = sum[4:0];
    moved.pointer = place.pointer + PW'(sum[6:5]);
    return moved;
  endfunction

  function automatic place_t next_beat(input place_t place);
    place_t moved;
    moved.pointer = place.offset == '0 ? place.pointer : pointer_next(place.pointer);
    moved.offset = '0;
    return moved;
  endfunction

  function automatic logic [RW-1:0] rotation_next(input logic [RW-1:0] position);
    return (position == RW'(LANES - 1)) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [RW-1:0] rotation_previous(input logic [RW-1:0] position);
    return (position == '0) ? RW'(LANES - 1) : position - 1'b1;
  endfunction

  // input skid
  logic         head_valid;
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic         head_last;
  logic         head_full;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic [63:0]  spare_keep;
  logic         spare_last;
  logic         spare_full;
  logic         head_late;
  logic         spare_late;
  logic         ready;
  logic         take;
  logic         pop;
  logic         merge;
  logic [31:0]  merge_data;
  logic [63:0]  merge_keep;
  logic         advance_head;
  logic         head_valid_next;
  logic         spare_valid_next;

  // the port is low from the first cycle of a reset, before an edge has cleared the flop
  assign rec_tready = ready & core_srst_n;
  assign take = rec_tvalid & ready;
  assign advance_head = pop | ~head_valid;
  assign head_valid_next = advance_head ? (spare_valid | take) : 1'b1;
  assign spare_valid_next = advance_head ? (spare_valid & take) : (spare_valid | take);

  logic head_clk;
  logic spare_clk;

  crs_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (advance_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The spare takes every beat that arrives behind a valid head, also one that goes straight on
  // to the head, whose copy is then not marked valid.
  crs_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (take && head_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // A merge takes the spare, a short beat, behind the bytes left in the head, so that a descriptor
  // word cut by short beats comes together in the head.
  always_ff @(posedge head_clk) begin
    head_data[511:32] <= spare_valid ? spare_data[511:32] : rec_tdata[511:32];
    head_data[31:0] <= merge ? merge_data : (spare_valid ? spare_data[31:0] : rec_tdata[31:0]);
    head_keep <= merge ? merge_keep : (spare_valid ? spare_keep : rec_tkeep);
    head_last <= spare_valid ? spare_last : rec_tlast;
    head_full <= spare_valid ? spare_full & ~merge : &rec_tkeep;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= rec_tdata;
    spare_keep <= rec_tkeep;
    spare_last <= rec_tlast;
    spare_full <= &rec_tkeep;
  end

  // beats taken while RUN is low
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      head_late <= 1'b0;
      spare_late <= 1'b0;
    end else begin
      head_late <= ~run & (advance_head ? ~spare_valid | spare_late : head_late);
      spare_late <= ~run & ((take & head_valid) | spare_late);
    end
  end

  // state
  logic             rec_active;
  logic             rec_unfinished;
  logic [13:0]      rec_end;
  logic [6:0]       pos;
  logic             discard;
  logic             bat_open;
  logic             bat_side;
  logic [1:0]       bat_lane;
  logic [9:0]       bat_room;
  logic [5:0]       bat_rotate;
  logic             bat_fresh;
  logic             drain_known;
  logic             drain_more;
  logic [31:0]      seq;
  logic [RW-1:0]    rot;
  logic [RW-1:0]    release_rot;
  logic [1:0]       credit [LANES];
  logic [1:0]       owed_data [LANES];
  logic [1:0]       owed_release [LANES];
  logic [3:0]       release_timer;
  logic [6:0]       count;
  logic             count_known;
  logic             keep_bad;
  logic [LANES-1:0] credit_pulse;

  place_t           side_place [2];
  logic             open_mark [2];
  logic [PW-1:0]    open_beat [2];
  logic             file_end_mark [2];
  logic [PW-1:0]    file_end_beat [2];
  logic             side_has_open [2];
  logic             side_has_file_end [2];
  logic [31:0]      side_seq [2];
  logic [EW:0]      side_read [2];
  logic [EW:0]      side_free [2];
  logic [EW:0]      side_final [2];

  // next state
  logic             rec_active_n;
  logic             rec_unfinished_n;
  logic [13:0]      rec_end_n;
  logic [6:0]       pos_n;
  logic             discard_n;
  logic             bat_open_n;
  logic             bat_side_n;
  logic [1:0]       bat_lane_n;
  logic [9:0]       bat_room_n;
  logic [5:0]       bat_rotate_n;
  logic             bat_fresh_n;
  logic             drain_more_n;
  logic             seq_step;
  logic [RW-1:0]    rot_n;
  logic [RW-1:0]    release_rot_n;
  logic             grant;
  logic             give_release;
  logic [RW-1:0]    grant_lane;
  place_t           side_place_n [2];
  logic             open_mark_n [2];
  logic [PW-1:0]    open_beat_n [2];
  logic             file_end_mark_n [2];
  logic [PW-1:0]    file_end_beat_n [2];
  logic [31:0]      side_seq_n [2];
  logic             framed;
  logic             fault_trunc;
  logic             fault_rdw;
  logic             fault_keep;

  // side commands
  logic             c_write [2];
  logic [5:0]       c_rotate [2];
  logic [EW-1:0]    c_entry [2];
  logic [4:0]       c_offset [2];
  logic [6:0]       c_length [2];
  logic             c_record [2];
  logic [EW-1:0]    c_record_entry [2];
  logic             c_record_slot [2];
  logic [13:0]      c_record_length [2];
  logic             c_open [2];
  logic [EW-1:0]    c_open_entry [2];
  logic [4:0]       c_open_byte [2];
  logic [1:0]       c_open_lane [2];
  logic [6:0]       c_open_step [2];
  logic             c_close [2];
  logic [EW-1:0]    c_close_entry [2];
  logic [5:0]       c_close_bytes [2];
  logic [1:0]       c_close_lane [2];
  logic             c_close_file [2];

  // beat decode
  logic [6:0] bytes;
  logic       known;
  logic       stopped;

  assign bytes = head_full ? 7'd64 : count;
  assign known = head_valid & (head_full | count_known);
  // Once RUN is low the framer still deals every record that starts in a beat taken before, and
  // it stops when a look at the head finds none left.
  assign stopped = ~run & ~rec_active & ~bat_open & drain_known & ~drain_more;

  // kept bytes of a partial beat, worked out in a cycle of its own
  logic [6:0] run_length;
  logic       run_legal;

  always_comb begin
    run_length = 7'd64;
    for (int k = 63; k >= 0; k--) begin
      if (!head_keep[k])
        run_length = 7'(k);
    end
    run_legal = head_last & head_keep[0] & ~|(head_keep[63:1] & ~head_keep[62:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      count_known <= 1'b0;
    end else if (pop || !head_valid) begin
      count_known <= 1'b0;
    end else if (!head_full) begin
      count_known <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!count_known) begin
      count <= run_length;
      keep_bad <= ~run_legal;
    end
  end

  // next record start and its descriptor word
  logic [6:0]  start;
  logic        completes;
  logic        continues;
  logic [6:0]  tail_length;
  logic [31:0] window;
  logic [6:0]  in_head;
  logic [7:0]  rdw [4];
  logic [1:0]  spare_need;
  logic        spare_has;
  logic [15:0] rdw_length;
  logic        rdw_legal;
  logic [13:0] length;
  logic [13:0] finish;
  logic        fits_before;
  logic        at_end;
  logic        beyond;

  assign completes = rec_active & (rec_end <= {7'd0, bytes});
  assign continues = rec_active & ~completes;
  assign start = rec_active ? rec_end[6:0] : pos;
  assign tail_length = completes ? rec_end[6:0] - pos : 7'd0;
  assign window = 32'(head_data >> {start[5:0], 3'b000});
  assign in_head = bytes - start;

  always_comb begin
    rdw[0] = window[7:0];
    rdw[1] = in_head >= 7'd2 ? window[15:8] : spare_data[7:0];
    rdw[2] = in_head >= 7'd3 ? window[23:16] : (in_head == 7'd2 ? spare_data[7:0] : spare_data[15:8]);
    if (in_head >= 7'd4)
      rdw[3] = window[31:24];
    else if (in_head == 7'd3)
      rdw[3] = spare_data[7:0];
    else if (in_head == 7'd2)
      rdw[3] = spare_data[15:8];
    else
      rdw[3] = spare_data[23:16];
    spare_need = in_head >= 7'd4 ? 2'd0 : 2'(7'd4 - in_head);
    spare_has = spare_valid & (spare_keep[0] | spare_need == 2'd0) & (spare_keep[1] | spare_need < 2'd2)
                & (spare_keep[2] | spare_need < 2'd3);
    rdw_length = {rdw[0], rdw[1]};
    rdw_legal = (rdw[2] == '0) & (rdw[3] == '0) & (rdw_length >= 16'd16) & (rdw_length <= 16'd8192);
    merge_keep = '0;
    merge_keep[0] = 1'b1;
    merge_keep[1] = in_head >= 7'd2 | spare_keep[0];
    merge_keep[2] = in_head >= 7'd3 | (in_head >= 7'd2 & spare_keep[0]) | (spare_keep[0] & spare_keep[1]);
  end

  // descriptor word cut by a short beat
  assign merge = mode_rdw & ~continues & ~discard & start != bytes & in_head < 7'd4 & ~head_last & spare_valid
                 & ~spare_has & ~spare_last;
  assign merge_data = {rdw[3], rdw[2], rdw[1], rdw[0]};

  // the record against the bytes left in the beat, which are known before its length
  assign length = mode_rdw ? rdw_length[13:0] : reclen;
  assign finish = {7'd0, start} + length;
  assign fits_before = length[13:7] == '0 && length[6:0] < in_head;
  assign at_end = length[13:7] == '0 && length[6:0] == in_head;
  assign beyond = ~fits_before & ~at_end;

  // record ends in a beat already taken
  logic tail_in_spare;
  logic start_in_spare;

  assign tail_in_spare = spare_valid & (spare_last | (spare_full & (rec_end <= {7'd0, bytes} + 14'd64)));
  assign start_in_spare = spare_valid & (spare_last | (spare_full & (length <= {7'd0, in_head} + 14'd64)));

  // no room for the next fixed record
  logic batch_full;

  assign batch_full = ~mode_rdw & ({4'd0, bat_room} < reclen);

  // next record taken before RUN fell
  assign drain_more_n = known & ~head_late
                        & ~(mode_rdw & in_head < 7'd4 & ~head_last & ~(spare_valid & ~spare_late));

  // the lane of the next rotation position
  logic       next_side;
  logic [1:0] next_lane;
  logic [2:0] next_global;

  assign next_side = rot[0];
  assign next_lane = 2'(rot >> 1);
  assign next_global = next_side ? 3'(W) + {1'b0, next_lane} : {1'b0, next_lane};

  // the lane that the release walk visits
  logic       release_side;
  logic [1:0] release_lane;
  logic [2:0] release_global;

  assign release_side = release_rot[0];
  assign release_lane = 2'(release_rot >> 1);
  assign release_global = release_side ? 3'(W) + {1'b0, release_lane} : {1'b0, release_lane};

  // The last beat of a side holds a batch start, or the end of a batch that ended its file. A mark
  // names its beat, so it lapses by itself once the side moves on.
  for (genvar s = 0; s < 2; s++) begin : g_marks
    assign side_has_open[s] = open_mark[s] & (open_beat[s] == side_place[s].pointer);
    assign side_has_file_end[s] = file_end_mark[s] & (file_end_beat[s] == side_place[s].pointer);
  end

  // beats that can no longer change
  // A batch that may still end at the edge of its last beat holds that beat back. That is an
  // open batch, or one whose record has all its bytes written and is counted a cycle later.
  logic record_written;

  assign record_written = rec_active & (rec_end == {7'd0, pos});

  for (genvar s = 0; s < 2; s++) begin : g_final
    assign side_final[s] = ((bat_open || record_written) && bat_side == 1'(s)
                            && side_place[s].offset == '0)
                           ? pointer_previous(side_place[s].pointer) : side_place[s].pointer;
  end

  // room in the queues for a write of up to 64 bytes
  logic room [2];
  logic low [2];

  for (genvar s = 0; s < 2; s++) begin : g_room
    assign room[s] = pointer_distance(side_place[s].pointer, side_free[s])
                     <= PW'(DEPTH - 2) - PW'(side_place[s].offset != '0);
    assign low[s] = pointer_distance(side_final[s], side_read[s]) <= PW'(1);
  end

  logic any_credit;

  always_comb begin
    any_credit = 1'b0;
    for (int k = 0; k < LANES; k++)
      any_credit |= credit[k] != 2'd0;
  end

  // framing decision
  // The command fields that say where things go come from early values. Only the valid bits
  // and the lengths wait for the descriptor word and the batch decision.
  always_comb begin
    logic       x;
    logic       y;
    logic       r;
    logic       x_busy;
    logic       open_after;
    logic       joins;
    logic       pad;
    logic       can_open;
    logic       close_file;
    logic       closing;
    logic       waiting;
    logic       opening;
    logic       starting;
    logic [6:0] head_length;
    logic [6:0] span;
    logic [6:0] cut_length;
    logic [6:0] write_x;
    logic [5:0] open_rotate;
    place_t     here;
    place_t     middle;
    place_t     ends;
    place_t     begin_at;
    place_t     past_beat;
    place_t     x_after;
    place_t     y_after;

    rec_active_n = rec_active;
    rec_unfinished_n = rec_unfinished;
    rec_end_n = rec_end;
    pos_n = pos;
    discard_n = discard;
    bat_open_n = bat_open;
    bat_side_n = bat_side;
    bat_lane_n = bat_lane;
    bat_room_n = bat_room;
    bat_rotate_n = bat_rotate;
    bat_fresh_n = bat_fresh;
    seq_step = 1'b0;
    rot_n = rot;
    release_rot_n = release_rot;
    grant = 1'b0;
    give_release = 1'b0;
    pop = 1'b0;
    framed = 1'b0;
    fault_trunc = 1'b0;
    fault_rdw = 1'b0;
    fault_keep = 1'b0;
    waiting = 1'b0;
    closing = 1'b0;
    close_file = 1'b0;
    opening = 1'b0;
    starting = 1'b0;
    write_x = '0;
    x_after = side_place[bat_side];

    // places on the two sides
    x = bat_side;
    y = next_side;
    r = release_side;
    here = side_place[x];
    x_busy = rec_active | bat_open;
    open_after = bat_open | completes;
    joins = open_after & ({4'd0, bat_room} >= length);
    head_length = beyond ? in_head : length[6:0];
    span = beyond ? bytes - pos : tail_length + length[6:0];
    middle = advance(here, tail_length);
    // a record cut by the file's end leaves at least one byte, so that its batch can end
    cut_length = (bytes == pos && here.offset == '0) ? 7'd1 : bytes - pos;
    ends = continues ? advance(here, cut_length) : middle;
    pad = side_place[y].offset != '0
          & (side_has_open[y] | side_has_file_end[y] | (length > 14'd8192 - {9'd0, side_place[y].offset}));
    begin_at = pad ? next_beat(side_place[y]) : side_place[y];
    open_rotate = start[5:0] - {begin_at.pointer[0], begin_at.offset};
    // places after the writes, each worked out apart so that the decision only selects
    past_beat = advance(here, bytes - pos);
    if (beyond)
      y_after = advance(pad ? next_beat(side_place[y]) : side_place[y], in_head);
    else
      y_after = advance(pad ? next_beat(side_place[y]) : side_place[y], length[6:0]);
    // a new batch on the side of the open one waits until that one is closed
    can_open = credit[next_global] != 2'd0 & room[y] & ~(y == x & x_busy);

    if (!run && !rec_active && !(drain_known && drain_more)) begin
      // stopped at a record boundary: the open batch ends here, after a cycle that looks at the head
      if (drain_known) begin
        closing = bat_open;
        bat_open_n = 1'b0;
      end
    end else if (!known && record_written) begin
      // a record that ends with its beat is complete without the next beat
      framed = 1'b1;
      seq_step = 1'b1;
      rec_active_n = 1'b0;
      closing = batch_full;
      bat_open_n = ~batch_full;
      bat_fresh_n = 1'b0;
    end else if (known && discard) begin
      pop = 1'b1;
      fault_keep = keep_bad & ~head_full;
      if (head_last)
        discard_n = 1'b0;
    end else if (known && (room[x] || !x_busy)) begin
      fault_keep = keep_bad & ~head_full;
      if (continues) begin
        // the record runs past this beat
        pop = 1'b1;
        pos_n = '0;
        rec_unfinished_n = ~head_last & ~tail_in_spare;
        if (head_last) begin
          // The file ends inside a record that has gone out in part. Its batch ends here and the
          // lane drops the cut record; a batch that the record opened alone gives back its
          // rotation position, so that the next file's batch takes it.
          fault_trunc = 1'b1;
          write_x = cut_length;
          x_after = ends;
          closing = 1'b1;
          close_file = 1'b1;
          rec_active_n = 1'b0;
          bat_open_n = 1'b0;
          if (bat_fresh)
            rot_n = rotation_previous(rot);
        end else begin
          write_x = bytes - pos;
          x_after = past_beat;
          rec_end_n = rec_end - {7'd0, bytes};
          bat_rotate_n = bat_rotate - bytes[5:0];
        end
      end else begin
        write_x = tail_length;
        x_after = middle;
        rec_unfinished_n = 1'b0;
        if (completes) begin
          framed = 1'b1;
          seq_step = 1'b1;
          rec_active_n = 1'b0;
          bat_open_n = 1'b1;
          bat_fresh_n = 1'b0;
        end
        if (start == bytes) begin
          // nothing starts in this beat
          pop = 1'b1;
          pos_n = '0;
          if (head_last || batch_full) begin
            closing = open_after;
            close_file = head_last;
            bat_open_n = 1'b0;
          end else begin
            bat_rotate_n = bat_rotate - bytes[5:0];
          end
        end else if (!run && rec_active) begin
          // the next record waits for a look at its beat
          pos_n = start;
        end else if (mode_rdw && in_head < 7'd4 && head_last) begin
          // the file ends inside a descriptor word
          fault_trunc = 1'b1;
          closing = open_after;
          close_file = 1'b1;
          bat_open_n = 1'b0;
          pop = 1'b1;
          pos_n = '0;
        end else if (mode_rdw && in_head < 7'd4 && !spare_valid) begin
          waiting = 1'b1;
          pos_n = start;
        end else if (merge) begin
          // the head keeps only the descriptor word's bytes, the spare's joining them
          pop = 1'b1;
          pos_n = '0;
          bat_rotate_n = bat_rotate - start[5:0];
        end else if (mode_rdw && ((in_head < 7'd4 && !spare_has) || !rdw_legal)) begin
          // a bad descriptor word, or one cut by the file's end: the file ends here
          if (in_head < 7'd4 && !spare_has)
            fault_trunc = 1'b1;
          else
            fault_rdw = 1'b1;
          closing = open_after;
          close_file = 1'b1;
          bat_open_n = 1'b0;
          pop = 1'b1;
          pos_n = '0;
          discard_n = ~head_last;
        end else if (beyond && head_last) begin
          // the file ends inside a record that starts in its last beat
          fault_trunc = 1'b1;
          closing = open_after;
          close_file = joins;
          bat_open_n = 1'b0;
          pop = 1'b1;
          pos_n = '0;
        end else if (joins || can_open) begin
          // a record starts
          starting = 1'b1;
          rec_active_n = 1'b1;
          bat_open_n = 1'b0;
          if (joins) begin
            write_x = span;
            x_after = beyond ? past_beat : advance(middle, length[6:0]);
            bat_room_n = bat_room - length[9:0];
            bat_fresh_n = 1'b0;
          end else begin
            closing = open_after;
            opening = 1'b1;
            grant = 1'b1;
            rot_n = rotation_next(rot);
            bat_side_n = y;
            bat_lane_n = next_lane;
            bat_room_n = length <= 14'd512 ? 10'd512 - length[9:0] : 10'd0;
            bat_fresh_n = 1'b1;
            bat_rotate_n = open_rotate;
          end
          if (fits_before || (at_end && head_last)) begin
            rec_end_n = finish;
            pos_n = finish[6:0];
          end else begin
            rec_end_n = length - {7'd0, in_head};
            rec_unfinished_n = beyond & ~start_in_spare;
            pos_n = '0;
            pop = 1'b1;
            bat_rotate_n = joins ? bat_rotate - bytes[5:0] : open_rotate - bytes[5:0];
          end
        end else begin
          // The record opens a batch that waits for its lane's credit, for room, or for the open
          // batch on its side, which ends now.
          closing = open_after;
          bat_open_n = 1'b0;
          waiting = credit[next_global] == 2'd0;
          pos_n = start;
        end
      end
    end

    // release batches while stopped, one lane every sixteen cycles in rotation order
    // The walk has a pointer of its own, so that dealing resumes where it stopped whatever the
    // lanes did with their credits meanwhile.
    if (stopped && release_timer == '0 && any_credit) begin
      if (credit[release_global] == 2'd0) begin
        release_rot_n = rotation_next(release_rot);
      end else if (side_place[r].offset == '0 && room[r]) begin
        give_release = 1'b1;
        release_rot_n = rotation_next(release_rot);
      end
    end
    grant_lane = stopped ? release_global : next_global;

    // commands
    for (int s = 0; s < 2; s++) begin
      logic batch_here;
      batch_here = x_busy && x == 1'(s);
      c_write[s] = batch_here ? write_x != '0 : (opening && y == 1'(s));
      c_entry[s] = batch_here ? here.pointer[EW-1:0] : begin_at.pointer[EW-1:0];
      c_offset[s] = batch_here ? here.offset : begin_at.offset;
      c_rotate[s] = batch_here ? bat_rotate : open_rotate;
      c_length[s] = batch_here ? write_x : head_length;
      c_record[s] = starting && (joins ? x == 1'(s) : y == 1'(s));
      c_record_entry[s] = batch_here ? middle.pointer[EW-1:0] : begin_at.pointer[EW-1:0];
      c_record_slot[s] = batch_here ? middle.offset[4] : begin_at.offset[4];
      c_record_length[s] = length;
      c_open[s] = (opening && y == 1'(s)) || (give_release && r == 1'(s));
      c_open_entry[s] = stopped ? side_place[s].pointer[EW-1:0] : begin_at.pointer[EW-1:0];
      c_open_byte[s] = stopped ? '0 : begin_at.offset;
      c_open_lane[s] = stopped ? release_lane : next_lane;
      c_open_step[s] = 7'(seq + {31'd0, seq_step} - side_seq[s]);
      c_close[s] = (closing && x == 1'(s)) || (give_release && r == 1'(s));
      if (stopped)
        c_close_entry[s] = side_place[s].pointer[EW-1:0];
      else if (ends.offset == '0)
        c_close_entry[s] = EW'(pointer_previous(ends.pointer));
      else
        c_close_entry[s] = ends.pointer[EW-1:0];
      c_close_bytes[s] = stopped ? '0 : (ends.offset == '0 ? 6'd32 : {1'b0, ends.offset});
      c_close_lane[s] = stopped ? release_lane : bat_lane;
      c_close_file[s] = close_file;
    end

    // positions and marks of the two sides
    for (int s = 0; s < 2; s++) begin
      side_place_n[s] = side_place[s];
      open_mark_n[s] = side_has_open[s];
      open_beat_n[s] = open_beat[s];
      file_end_mark_n[s] = side_has_file_end[s];
      file_end_beat_n[s] = file_end_beat[s];
      side_seq_n[s] = side_seq[s];
      if (c_open[s])
        side_seq_n[s] = seq + {31'd0, seq_step};
      if (c_write[s] && x_busy && x == 1'(s))
        side_place_n[s] = x_after;
      else if (c_write[s])
        side_place_n[s] = y_after;
      else if (give_release && r == 1'(s))
        side_place_n[s].pointer = pointer_next(side_place[s].pointer);
      else if (side_place[s].offset != '0 && low[s] && (stopped || waiting || !head_valid)
               && !((rec_active_n || bat_open_n) && bat_side_n == 1'(s)))
        // a side's last beat leaves with its unused tail once nothing more is coming for it: the
        // input is empty, the framer is stopped or it waits for a lane's credit
        side_place_n[s] = next_beat(side_place[s]);
    end
    if (opening) begin
      open_mark_n[y] = 1'b1;
      open_beat_n[y] = begin_at.pointer;
    end
    if (closing && close_file) begin
      file_end_mark_n[x] = ends.offset != '0;
      file_end_beat_n[x] = ends.pointer;
    end
  end

  // state registers
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rec_active <= 1'b0;
      rec_unfinished <= 1'b0;
      rec_end <= '0;
      pos <= '0;
      discard <= 1'b0;
      bat_open <= 1'b0;
      bat_side <= 1'b0;
      bat_lane <= '0;
      bat_room <= '0;
      bat_rotate <= '0;
      bat_fresh <= 1'b0;
      drain_known <= 1'b1;
      drain_more <= 1'b0;
      seq <= '0;
      rot <= '0;
      release_rot <= '0;
      release_timer <= '0;
      for (int s = 0; s < 2; s++) begin
        side_place[s] <= '0;
        open_mark[s] <= 1'b0;
        open_beat[s] <= '0;
        file_end_mark[s] <= 1'b0;
        file_end_beat[s] <= '0;
        side_seq[s] <= '0;
      end
    end else begin
      rec_active <= rec_active_n;
      rec_unfinished <= rec_unfinished_n;
      rec_end <= rec_end_n;
      pos <= pos_n;
      discard <= discard_n;
      bat_open <= bat_open_n;
      bat_side <= bat_side_n;
      bat_lane <= bat_lane_n;
      bat_room <= bat_room_n;
      bat_rotate <= bat_rotate_n;
      bat_fresh <= bat_fresh_n;
      // the look at the head holds while nothing moves
      drain_known <= ~rec_active & ~rec_active_n & ~pop & ~take & (known | ~head_valid);
      drain_more <= drain_more_n;
      seq <= seq + {31'd0, seq_step};
      rot <= rot_n;
      release_rot <= release_rot_n;
      if (!stopped)
        release_timer <= '0;
      else if (release_timer != '0)
        release_timer <= release_timer - 1'b1;
      else
        release_timer <= 4'd15;
      for (int s = 0; s < 2; s++) begin
        side_place[s] <= side_place_n[s];
        open_mark[s] <= open_mark_n[s];
        open_beat[s] <= open_beat_n[s];
        file_end_mark[s] <= file_end_mark_n[s];
        file_end_beat[s] <= file_end_beat_n[s];
        side_seq[s] <= side_seq_n[s];
      end
    end
  end

  // input skid occupancy and ready
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= ~(head_valid_next & spare_valid_next) & (run | rec_unfinished_n);
    end
  end

  // credits
  assign credit_pulse = {east_credit, west_credit};

  logic [LANES-1:0] credit_seen;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n)
      credit_seen <= '0;
    else
      credit_seen <= credit_pulse;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!core_srst_n) begin
        credit[k] <= 2'd0;
        owed_data[k] <= 2'd0;
        owed_release[k] <= 2'd0;
      end else begin
        logic dealt;
        dealt = (grant || give_release) && grant_lane == 3'(k);
        credit[k] <= credit[k] + {1'b0, credit_seen[k]} - {1'b0, dealt};
        if (credit_seen[k] && owed_release[k] != 2'd0)
          owed_release[k] <= owed_release[k] - 1'b1 + {1'b0, give_release && dealt};
        else
          owed_release[k] <= owed_release[k] + {1'b0, give_release && dealt};
        if (credit_seen[k] && owed_release[k] == 2'd0 && owed_data[k] != 2'd0)
          owed_data[k] <= owed_data[k] - 1'b1 + {1'b0, grant && dealt};
        else
          owed_data[k] <= owed_data[k] + {1'b0, grant && dealt};
      end
    end
  end

  // status
  logic none_owed;

  always_comb begin
    none_owed = 1'b1;
    for (int k = 0; k < LANES; k++)
      none_owed &= owed_data[k] == 2'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      idle <= 1'b1;
      error_trunc <= 1'b0;
      error_rdw <= 1'b0;
      error_keep <= 1'b0;
      record_framed <= 1'b0;
    end else begin
      idle <= stopped & none_owed;
      error_trunc <= fault_trunc;
      error_rdw <= fault_rdw;
      error_keep <= fault_keep & pop;
      record_framed <= framed;
    end
  end

  // queue commands, registered with their beat
  logic [511:0]  q_beat;
  logic          q_write [2];
  logic [5:0]    q_rotate [2];
  logic [EW-1:0] q_entry [2];
  logic [4:0]    q_offset [2];
  logic [6:0]    q_length [2];
  logic          q_record [2];
  logic [EW-1:0] q_record_entry [2];
  logic          q_record_slot [2];
  logic [13:0]   q_record_length [2];
  logic          q_open [2];
  logic [EW-1:0] q_open_entry [2];
  logic [4:0]    q_open_byte [2];
  logic [1:0]    q_open_lane [2];
  logic [6:0]    q_open_step [2];
  logic          q_close [2];
  logic [EW-1:0] q_close_entry [2];
  logic [5:0]    q_close_bytes [2];
  logic [1:0]    q_close_lane [2];
  logic          q_close_file [2];

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!core_srst_n) begin
        q_write[s] <= 1'b0;
        q_record[s] <= 1'b0;
        q_open[s] <= 1'b0;
        q_close[s] <= 1'b0;
      end else begin
        q_write[s] <= c_write[s];
        q_record[s] <= c_record[s];
        q_open[s] <= c_open[s];
        q_close[s] <= c_close[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    q_beat <= head_data;
    for (int s = 0; s < 2; s++) begin
      q_rotate[s] <= c_rotate[s];
      q_entry[s] <= c_entry[s];
      q_offset[s] <= c_offset[s];
      q_length[s] <= c_length[s];
      q_record_entry[s] <= c_record_entry[s];
      q_record_slot[s] <= c_record_slot[s];
      q_record_length[s] <= c_record_length[s];
      q_open_entry[s] <= c_open_entry[s];
      q_open_byte[s] <= c_open_byte[s];
      q_open_lane[s] <= c_open_lane[s];
      q_open_step[s] <= c_open_step[s];
      q_close_entry[s] <= c_close_entry[s];
      q_close_bytes[s] <= c_close_bytes[s];
      q_close_lane[s] <= c_close_lane[s];
      q_close_file[s] <= c_close_file[s];
    end
  end

  // side queues
  logic                   out_valid [2];
  logic [SIDE_BEAT_W-1:0] out_beat [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    crs_framer_side #(.DEPTH(DEPTH)) u_side (
      .core_clk      (core_clk),
      .core_srst_n   (core_srst_n),
      .scan_en       (scan_en),
      .beat          (q_beat),
      .write         (q_write[s]),
      .write_rotate  (q_rotate[s]),
      .write_entry   (q_entry[s]),
      .write_offset  (q_offset[s]),
      .write_length  (q_length[s]),
      .record        (q_record[s]),
      .record_entry  (q_record_entry[s]),
      .record_slot   (q_record_slot[s]),
      .record_length (q_record_length[s]),
      .open          (q_open[s]),
      .open_entry    (q_open_entry[s]),
      .open_byte     (q_open_byte[s]),
      .open_lane     (q_open_lane[s]),
      .open_seq_step (q_open_step[s]),
      .close         (q_close[s]),
      .close_entry   (q_close_entry[s]),
      .close_bytes   (q_close_bytes[s]),
      .close_lane    (q_close_lane[s]),
      .close_file    (q_close_file[s]),
      .final_pointer (side_final[s]),
      .read_pointer  (side_read[s]),
      .free_pointer  (side_free[s]),
      .side_valid    (out_valid[s]),
      .side_beat     (out_beat[s])
    );
  end

  assign west_valid = out_valid[0];
  assign west_beat = out_beat[0];
  assign east_valid = out_valid[1];
  assign east_beat = out_beat[1];

endmodule

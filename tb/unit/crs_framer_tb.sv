`timescale 1ns / 1ps

module crs_framer_tb;

  import crs_pkg::*;

  parameter int DEPTH = 16;
  parameter int SEED = 1;

  localparam int LANES = 8;
  localparam int W = 4;
  localparam longint WATCHDOG_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic core_srst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // record input
  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic [511:0] rec_tdata = '0;
  logic [63:0]  rec_tkeep = '0;
  logic         rec_tlast = 1'b0;
  logic         run = 1'b0;
  logic         mode_rdw = 1'b0;
  logic [13:0]  reclen = 14'd296;
  logic         idle;
  logic         error_trunc;
  logic         error_rdw;
  logic         error_keep;
  logic         record_framed;

  logic                   side_valid [2];
  logic [SIDE_BEAT_W-1:0] side_beat [2];
  logic [W-1:0]           west_credit [W];
  logic [W-1:0]           east_credit [W];

  crs_framer #(.LANES(LANES), .DEPTH(DEPTH)) u_dut (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (1'b0),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tkeep     (rec_tkeep),
    .rec_tlast     (rec_tlast),
    .run           (run),
    .mode_rdw      (mode_rdw),
    .reclen        (reclen),
    .idle          (idle),
    .error_trunc   (error_trunc),
    .error_rdw     (error_rdw),
    .error_keep    (error_keep),
    .record_framed (record_framed),
    .west_valid    (side_valid[0]),
    .west_beat     (side_beat[0]),
    .east_valid    (side_valid[1]),
    .east_beat     (side_beat[1]),
    .west_credit   (west_credit[W-1]),
    .east_credit   (east_credit[0])
  );

  // bus slices, chained from the center outward as in the strip
  logic                   outward_valid [LANES];
  logic [SIDE_BEAT_W-1:0] outward_beat [LANES];
  logic                   lane_srst_n [LANES];
  logic                   bus_valid [LANES];
  logic [255:0]           bus_data [LANES];
  logic                   bus_first [LANES];
  logic                   bus_last [LANES];
  logic [5:0]             bus_bytes [LANES];
  logic [67:0]            bus_info [LANES];
  logic                   bus_ready [LANES];
  logic                   bus_credit [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_slice
    logic                   inward_valid;
    logic [SIDE_BEAT_W-1:0] inward_beat;
    logic                   inward_srst_n;
    logic [W-1:0]           credit_outer;

    if (k == W - 1) begin : g_west_center
      assign inward_valid = side_valid[0];
      assign inward_beat = side_beat[0];
      assign inward_srst_n = core_srst_n;
    end else if (k == W) begin : g_east_center
      assign inward_valid = side_valid[1];
      assign inward_beat = side_beat[1];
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

    if (k == 0 || k == LANES - 1) begin : g_end
      assign credit_outer = '0;
    end else if (k < W) begin : g_west_chain
      assign credit_outer = west_credit[k-1];
    end else begin : g_east_chain
      assign credit_outer = east_credit[k-W+1];
    end

    if (k < W) begin : g_west
      crs_bus_slice #(.SIDE_LANES(W), .TAP(k)) u_slice (
        .core_clk    (core_clk),
        .reset_in_n  (inward_srst_n),
        .reset_out_n (lane_srst_n[k]),
        .up_valid    (inward_valid),
        .up_beat     (inward_beat),
        .down_valid  (outward_valid[k]),
        .down_beat   (outward_beat[k]),
        .bus_valid   (bus_valid[k]),
        .bus_data    (bus_data[k]),
        .bus_first   (bus_first[k]),
        .bus_last    (bus_last[k]),
        .bus_bytes   (bus_bytes[k]),
        .bus_info    (bus_info[k]),
        .bus_ready   (bus_ready[k]),
        .bus_credit  (bus_credit[k]),
        .credit_in   (credit_outer),
        .credit_out  (west_credit[k])
      );
    end else begin : g_east
      crs_bus_slice #(.SIDE_LANES(W), .TAP(k - W)) u_slice (
        .core_clk    (core_clk),
        .reset_in_n  (inward_srst_n),
        .reset_out_n (lane_srst_n[k]),
        .up_valid    (inward_valid),
        .up_beat     (inward_beat),
        .down_valid  (outward_valid[k]),
        .down_beat   (outward_beat[k]),
        .bus_valid   (bus_valid[k]),
        .bus_data    (bus_data[k]),
        .bus_first   (bus_first[k]),
        .bus_last    (bus_last[k]),
        .bus_bytes   (bus_bytes[k]),
        .bus_info    (bus_info[k]),
        .bus_ready   (bus_ready[k]),
        .bus_credit  (bus_credit[k]),
        .credit_in   (credit_outer),
        .credit_out  (east_credit[k-W])
      );
    end
  end

  // failures
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // reference framing, written from the interface specification
  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    bit           last;
    int           gap;
  } beat_t;

  class record_ref;
    bytes_t bytes;
    int     file;
    longint seq;
    bit     last_of_file;
  endclass

  class file_ref;
    int     first;
    int     count;
    int     trunc_length;
    bytes_t trunc_bytes;
    bit     trunc_early;
    bit     stop_ok;
  endclass

  record_ref records [$];
  file_ref   files [$];
  longint    next_seq = 0;
  int        expect_trunc = 0;
  int        expect_rdw = 0;
  int        expect_keep = 0;
  int        expect_empty = 0;
  int        split_words = 0;
  int        short_split_words = 0;
  beat_t     in_queue [$];

  function automatic int kept_run(input logic [63:0] keep);
    for (int k = 0; k < 64; k++)
      if (!keep[k])
        return k;
    return 64;
  endfunction

  function automatic logic [63:0] run_mask(input int count);
    return count >= 64 ? '1 : (64'd1 << count) - 64'd1;
  endfunction

  // bytes of the stream left in the beat of a position
  function automatic int kept_in_beat(ref beat_t beats[$], ref int beat_of[$], input int position);
    int count = 0;
    for (int k = position; k < beat_of.size() && beat_of[k] == beat_of[position]; k++)
      count++;
    return count;
  endfunction

  function automatic void add_file(ref beat_t beats[$], input bit rdw, input int length, input bit stop_ok);
    bytes_t    stream;
    int        beat_of [$];
    int        position = 0;
    int        total;
    file_ref   f = new;
    f.first = records.size();
    f.count = 0;
    f.trunc_length = -1;
    f.trunc_early = 1'b0;
    f.stop_ok = stop_ok;
    foreach (beats[b]) begin
      int run_length = kept_run(beats[b].keep);
      bit legal = beats[b].last ? (run_length >= 1 && beats[b].keep == run_mask(run_length))
                                : beats[b].keep == '1;
      if (!legal)
        expect_keep++;
      for (int k = 0; k < run_length; k++) begin
        stream.push_back(beats[b].data[8*k +: 8]);
        beat_of.push_back(b);
      end
    end
    total = stream.size();
    forever begin
      int record_length;
      if (position == total)
        break;
      if (!rdw) begin
        record_length = length;
      end else begin
        if (total - position < 4) begin
          expect_trunc++;
          break;
        end
        // descriptor words split by a beat boundary, after a full or a short beat
        if (kept_in_beat(beats, beat_of, position) < 4 && position + 4 <= total) begin
          if (beats[beat_of[position]].keep == '1)
            split_words++;
          else
            short_split_words++;
        end
        record_length = {stream[position], stream[position+1]};
        if (record_length < 16 || record_length > 8192 || stream[position+2] != 0 || stream[position+3] != 0) begin
          expect_rdw++;
          break;
        end
      end
      if (position + record_length > total) begin
        expect_trunc++;
        f.trunc_length = record_length;
        f.trunc_early = beat_of[position] != beats.size() - 1;
        for (int k = position; k < total; k++)
          f.trunc_bytes.push_back(stream[k]);
        break;
      end
      begin
        record_ref r = new;
        for (int k = 0; k < record_length; k++)
          r.bytes.push_back(stream[position + k]);
        r.file = files.size();
        r.seq = next_seq;
        r.last_of_file = 1'b0;
        next_seq = (next_seq + 1) & 64'hFFFF_FFFF;
        records.push_back(r);
        f.count++;
      end
      position += record_length;
    end
    if (f.count > 0)
      records[records.size() - 1].last_of_file = 1'b1;
    if (f.trunc_length >= 0 && f.trunc_early) begin
      int used = 0;
      bit joins;
      // the size of the file's last batch decides whether the cut record would have joined it
      for (int i = f.first; i < f.first + f.count; i++) begin
        if (i == f.first || used + records[i].bytes.size() > 512)
          used = records[i].bytes.size();
        else
          used += records[i].bytes.size();
      end
      joins = f.count > 0 && used + f.trunc_length <= 512;
      if (!joins)
        expect_empty++;
    end
    files.push_back(f);
    foreach (beats[b])
      in_queue.push_back(beats[b]);
  endfunction

  // stimulus builders
  int unsigned rng = SEED;

  function automatic int unsigned random_next();
    rng = rng * 1103515245 + 12345;
    return rng >> 8;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void body(ref bytes_t stream, input int length);
    for (int k = 0; k < length; k++)
      stream.push_back(8'(random_next()));
  endfunction

  function automatic void rdw_record(ref bytes_t stream, input int length);
    stream.push_back(8'(length >> 8));
    stream.push_back(8'(length));
    stream.push_back(8'd0);
    stream.push_back(8'd0);
    body(stream, length - 4);
  endfunction

  function automatic void make_beats(ref bytes_t stream, ref beat_t beats[$], input int gap_percent,
                                     input int gap_max);
    beats.delete();
    for (int start = 0; start < stream.size(); start += 64) begin
      beat_t b;
      int count = stream.size() - start < 64 ? stream.size() - start : 64;
      b.data = '0;
      for (int k = 0; k < count; k++)
        b.data[8*k +: 8] = stream[start + k];
      b.keep = run_mask(count);
      b.last = 1'b0;
      b.gap = random_range(1, 100) <= gap_percent ? random_range(1, gap_max) : 0;
      beats.push_back(b);
    end
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  // input driver
  int     gap_count = 0;
  longint taken_bytes = 0;
  longint taken_beats = 0;

  always @(posedge core_clk) begin
    bit done;
    done = rec_tvalid && rec_tready;
    if (done) begin
      taken_bytes += kept_run(rec_tkeep);
      taken_beats++;
      void'(in_queue.pop_front());
    end
    if (!rec_tvalid || done) begin
      if (in_queue.size() > 0 && gap_count >= in_queue[0].gap) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= in_queue[0].data;
        rec_tkeep <= in_queue[0].keep;
        rec_tlast <= in_queue[0].last;
        gap_count = 0;
      end else begin
        rec_tvalid <= 1'b0;
        if (in_queue.size() > 0)
          gap_count++;
      end
    end
  end

  // lane models: capture batches, walk them and return credits
  class lane_batch;
    int     lane;
    bit     is_release;
    int     start_byte;
    longint first_seq;
    bit     file_end;
    bytes_t bytes;
    int     lengths [$];
    int     entry_beat [$];
    int     beats;
  endclass

  lane_batch filling [LANES];
  int        credit_delay [LANES];
  int        walk_cycles_per_record = 37;
  longint    credit_due [8][$];
  longint    walk_ready [8][$];
  int        walk_cycles [8][$];
  longint    walk_free [LANES];
  int        credits_sent [LANES];
  int        batches_started [LANES];
  bit        lane_up [LANES];
  int        dealt [LANES];
  lane_batch placed [longint];
  lane_batch empties [$];
  int        releases = 0;
  int        double_starts = 0;
  int        double_ends = 0;
  longint    last_activity = 0;
  longint    run_rise = 0;

  function automatic int rotation_position(input int lane);
    return lane < W ? 2 * lane : 2 * (lane - W) + 1;
  endfunction

  always @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!lane_srst_n[k]) begin
        bus_ready[k] <= 1'b0;
        bus_credit[k] <= 1'b0;
        filling[k] = null;
        credit_due[k].delete();
        walk_ready[k].delete();
        walk_cycles[k].delete();
        walk_free[k] = 0;
        credits_sent[k] = 0;
        batches_started[k] = 0;
        lane_up[k] = 1'b0;
        dealt[k] = 0;
      end else begin
        bus_ready[k] <= 1'b1;
        if (!lane_up[k]) begin
          // both halves are free after the reset
          lane_up[k] = 1'b1;
          credit_due[k].push_back(cycle + 3);
          credit_due[k].push_back(cycle + 4);
        end
        if (bus_valid[k])
          lane_beat(k);
        // walker: one batch at a time, a fixed time per record
        if (walk_ready[k].size() > 0 && walk_ready[k][0] <= cycle && walk_free[k] <= cycle) begin
          walk_free[k] = cycle + walk_cycles[k][0];
          credit_due[k].push_back(walk_free[k] + credit_delay[k]);
          void'(walk_ready[k].pop_front());
          void'(walk_cycles[k].pop_front());
        end
        credit_due[k].sort();
        if (credit_due[k].size() > 0 && credit_due[k][0] <= cycle) begin
          bus_credit[k] <= 1'b1;
          credits_sent[k]++;
          void'(credit_due[k].pop_front());
        end else begin
          bus_credit[k] <= 1'b0;
        end
      end
    end
  end

  task automatic lane_beat(input int k);
    int low;
    int high;
    logic [67:0] info;
    info = bus_info[k];
    last_activity = cycle;
    if (bus_first[k]) begin
      if (filling[k] != null)
        fail($sformatf("lane %0d: batch start inside a batch", k));
      filling[k] = new;
      filling[k].lane = k;
      filling[k].is_release = 1'b0;
      filling[k].start_byte = int'(info[INFO_START_BYTE +: 5]);
      filling[k].first_seq = longint'(info[INFO_FIRST_SEQ +: 32]);
      filling[k].beats = 0;
      batches_started[k]++;
      if (batches_started[k] > credits_sent[k])
        fail($sformatf("lane %0d: batch without a credit", k));
    end
    if (filling[k] == null) begin
      fail($sformatf("lane %0d: beat outside a batch", k));
      return;
    end
    if (bus_first[k] && bus_last[k] && bus_bytes[k] == 6'd0) begin
      filling[k].is_release = 1'b1;
      if (info[INFO_REC0_VALID] || info[INFO_REC1_VALID])
        fail($sformatf("lane %0d: release batch with a record", k));
    end else begin
      low = bus_first[k] ? filling[k].start_byte : 0;
      high = bus_last[k] ? int'(bus_bytes[k]) : 32;
      if (high <= low || high > 32)
        fail($sformatf("lane %0d: beat with bytes %0d to %0d", k, low, high));
      for (int b = low; b < high; b++)
        filling[k].bytes.push_back(bus_data[k][8*b +: 8]);
      if (info[INFO_REC1_VALID] && !info[INFO_REC0_VALID])
        fail($sformatf("lane %0d: rec1 without rec0", k));
      if (info[INFO_REC0_VALID]) begin
        filling[k].lengths.push_back(int'(info[INFO_REC0_LENGTH +: 14]));
        filling[k].entry_beat.push_back(filling[k].beats);
      end
      if (info[INFO_REC1_VALID]) begin
        double_starts++;
        filling[k].lengths.push_back(int'(info[INFO_REC1_LENGTH +: 14]));
        filling[k].entry_beat.push_back(filling[k].beats);
      end
    end
    filling[k].beats++;
    if (bus_last[k] && !bus_first[k] && side_beat_ends(k))
      double_ends++;
    if (bus_last[k]) begin
      filling[k].file_end = info[INFO_FILE_END];
      batch_done(filling[k]);
      filling[k] = null;
    end
  endtask

  // the beat of this lane's end also ends a batch that starts in it
  function automatic bit side_beat_ends(input int k);
    logic [SIDE_BEAT_W-1:0] beat;
    beat = outward_beat[k];
    return beat[SIDE_START_VALID] && beat[SIDE_END_VALID] && beat[SIDE_END_LANE +: 2] == beat[SIDE_START_LANE +: 2];
  endfunction

  // a finished batch; a record that passes the batch's end, cut by the end of its file, is dropped
  // by the lane
  int cut_length [LANES];

  task automatic batch_done(input lane_batch batch);
    int k = batch.lane;
    int offset = batch.start_byte;
    int complete = 0;
    foreach (batch.lengths[i]) begin
      if (batch.entry_beat[i] != offset / 32)
        fail($sformatf("lane %0d: record %0d announced in beat %0d, starts in beat %0d", k, i,
                       batch.entry_beat[i], offset / 32));
      if (offset - batch.start_byte + batch.lengths[i] <= batch.bytes.size())
        complete++;
      else if (i != batch.lengths.size() - 1)
        fail($sformatf("lane %0d: cut record before the batch's last", k));
      offset += batch.lengths[i];
    end
    if (!batch.is_release && batch.start_byte + batch.bytes.size() > 8192)
      fail($sformatf("lane %0d: batch of %0d bytes from byte %0d overflows its half", k,
                     batch.bytes.size(), batch.start_byte));
    cut_length[k] = batch.lengths.size() > complete ? batch.lengths[batch.lengths.size() - 1] : -1;
    while (batch.lengths.size() > complete)
      void'(batch.lengths.pop_back());
    if (batch.is_release) begin
      releases++;
      if (run && cycle - run_rise > 30)
        fail($sformatf("lane %0d: release batch while running", k));
      credit_due[k].push_back(cycle + 2);
    end else if (complete == 0) begin
      empties.push_back(batch);
      credit_due[k].push_back(cycle + 2);
    end else begin
      walk_ready[k].push_back(cycle + 4);
      walk_cycles[k].push_back(walk_cycles_per_record * complete);
      placed[rotation_position(k) + LANES * dealt[k]] = batch;
      dealt[k]++;
    end
  endtask

  // batches in rotation order against the reference
  longint next_position = 0;
  int     next_record = 0;
  int     data_batches = 0;

  always @(posedge core_clk) begin
    while (placed.exists(next_position)) begin
      check_batch(placed[next_position]);
      placed.delete(next_position);
      next_position++;
    end
  end

  task automatic check_batch(input lane_batch batch);
    int used = 0;
    int offset = 0;
    int last;
    file_ref f;
    if (batch.is_release)
      return;
    data_batches++;
    if (next_record + batch.lengths.size() > records.size()) begin
      fail($sformatf("lane %0d: batch of %0d records past the reference", batch.lane, batch.lengths.size()));
      return;
    end
    if (batch.first_seq != records[next_record].seq)
      fail($sformatf("lane %0d: first_seq %0d, expected %0d", batch.lane, batch.first_seq,
                     records[next_record].seq));
    foreach (batch.lengths[i]) begin
      record_ref r = records[next_record + i];
      if (r.file != records[next_record].file)
        fail($sformatf("lane %0d: batch spans two files", batch.lane));
      if (batch.lengths[i] != r.bytes.size()) begin
        fail($sformatf("lane %0d: record %0d has length %0d, expected %0d", batch.lane,
                       next_record + i, batch.lengths[i], r.bytes.size()));
        return;
      end
      for (int b = 0; b < r.bytes.size(); b++) begin
        if (batch.bytes[offset + b] != r.bytes[b]) begin
          fail($sformatf("lane %0d: record %0d byte %0d is %h, expected %h", batch.lane,
                         next_record + i, b, batch.bytes[offset + b], r.bytes[b]));
          break;
        end
      end
      offset += r.bytes.size();
      used += r.bytes.size();
    end
    if (batch.lengths.size() > 1 && used > 512)
      fail($sformatf("lane %0d: batch of %0d bytes", batch.lane, used));
    last = next_record + batch.lengths.size() - 1;
    f = files[records[last].file];
    if (!records[last].last_of_file) begin
      if (used + records[last + 1].bytes.size() <= 512 && !f.stop_ok)
        fail($sformatf("lane %0d: batch closed before record %0d that fits", batch.lane, last + 1));
      if (batch.file_end)
        fail($sformatf("lane %0d: file_end inside a file", batch.lane));
      if (batch.bytes.size() != used)
        fail($sformatf("lane %0d: batch holds %0d bytes for %0d of records", batch.lane,
                       batch.bytes.size(), used));
    end else begin
      bit joins = f.trunc_length >= 0 && used + f.trunc_length <= 512;
      bit cut = joins && f.trunc_early;
      if (batch.file_end != (f.trunc_length < 0 || joins))
        fail($sformatf("lane %0d: file_end %0d at the end of file %0d", batch.lane, batch.file_end,
                       records[last].file));
      if (cut != (cut_length[batch.lane] >= 0 || batch.bytes.size() > used))
        fail($sformatf("lane %0d: cut record %0s", batch.lane, cut ? "missing" : "not expected"));
      if (cut) begin
        for (int b = 0; b < f.trunc_bytes.size(); b++)
          if (used + b >= batch.bytes.size() || batch.bytes[used + b] != f.trunc_bytes[b]) begin
            fail($sformatf("lane %0d: cut record byte %0d differs", batch.lane, b));
            break;
          end
      end
    end
    next_record += batch.lengths.size();
  endtask

  // side bus monitor: placement of batch starts and bus use
  longint side_busy [2] = '{0, 0};
  bit     side_carried [2] = '{0, 0};
  int     side_tail [2] = '{32, 32};
  int     flushed_tails = 0;
  int     long_moves = 0;

  always @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_srst_n && side_valid[s]) begin
        logic [SIDE_BEAT_W-1:0] beat;
        beat = side_beat[s];
        side_busy[s]++;
        if (beat[SIDE_START_VALID] && !side_carried[s] && beat[SIDE_START_BYTE +: 5] != '0)
          fail($sformatf("side %0d: batch starts at byte %0d of a fresh beat", s, beat[SIDE_START_BYTE +: 5]));
        if (!beat[SIDE_START_VALID] && !side_carried[s])
          fail($sformatf("side %0d: beat outside every batch", s));
        // a batch in a fresh beat after a beat left with an unused tail
        if (beat[SIDE_START_VALID] && !side_carried[s] && side_tail[s] != 32 && side_tail[s] != 0) begin
          if (beat[SIDE_REC0_VALID] && beat[SIDE_REC0_LENGTH +: 14] > 14'd8160)
            long_moves++;
          else
            flushed_tails++;
        end
        if (beat[SIDE_START_VALID])
          side_carried[s] = !(beat[SIDE_END_VALID] && beat[SIDE_END_LANE +: 2] == beat[SIDE_START_LANE +: 2]);
        else if (beat[SIDE_END_VALID])
          side_carried[s] = 1'b0;
        side_tail[s] = beat[SIDE_END_VALID] && !side_carried[s] ? int'(beat[SIDE_END_BYTES +: 6]) : 32;
      end
    end
  end

  // status pulses
  int seen_trunc = 0;
  int seen_rdw = 0;
  int seen_keep = 0;
  int seen_framed = 0;

  always @(posedge core_clk) begin
    if (core_srst_n) begin
      seen_trunc += int'(error_trunc);
      seen_rdw += int'(error_rdw);
      seen_keep += int'(error_keep);
      seen_framed += int'(record_framed);
    end
  end

  // watchdog
  longint progress_cycle = 0;
  int     progress_mark = 0;

  always @(posedge core_clk) begin
    if (next_record != progress_mark || in_queue.size() == 0 && next_record == records.size()) begin
      progress_mark = next_record;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: record %0d of %0d, %0d beats left", WATCHDOG_CYCLES,
                     next_record, records.size(), in_queue.size()));
      finish_bench();
    end
  end

  // phases
  // Controls change on the falling edge, away from the edge at which the framer samples them.
  task automatic set_run(input bit value);
    @(negedge core_clk);
    run = value;
    if (value)
      run_rise = cycle;
  endtask

  task automatic wait_drained(input string what);
    longint start = cycle;
    while ((in_queue.size() > 0 || next_record < records.size()) && cycle - start < 200000)
      @(posedge core_clk);
    if (next_record < records.size())
      fail($sformatf("%s: %0d of %0d records delivered", what, next_record, records.size()));
  endtask

  task automatic stop_strip(input string what);
    longint start;
    set_run(1'b0);
    repeat (4) @(posedge core_clk);
    start = cycle;
    while (!idle && cycle - start < 20000)
      @(posedge core_clk);
    if (!idle)
      fail($sformatf("%s: no idle after RUN fell", what));
  endtask

  task automatic start_strip(input bit rdw, input int length);
    @(negedge core_clk);
    mode_rdw = rdw;
    reclen = 14'(length);
    set_run(1'b1);
  endtask

  task automatic fixed_file(input int length, input int count, input int gap_percent, input int gap_max,
                            input int extra, input bit stop_ok);
    bytes_t stream;
    beat_t  beats [$];
    body(stream, length * count + extra);
    make_beats(stream, beats, gap_percent, gap_max);
    add_file(beats, 1'b0, length, stop_ok);
  endtask

  task automatic phase_throughput();
    longint beats0, beats1, bytes0, bytes1, cycles0, cycles1, busy0 [2], busy1 [2];
    real    rate;
    start_strip(1'b0, 296);
    fixed_file(296, 1500, 0, 1, 0, 1'b0);
    wait (taken_beats >= 1500);
    cycles0 = cycle;
    bytes0 = taken_bytes;
    busy0 = side_busy;
    wait (taken_beats >= 6000);
    cycles1 = cycle;
    bytes1 = taken_bytes;
    busy1 = side_busy;
    rate = real'(bytes1 - bytes0) / real'(cycles1 - cycles0);
    if (idle)
      fail("idle while records are in flight");
    $display("296-byte records: %0.2f bytes per cycle over %0d cycles, side buses busy %0.1f%% and %0.1f%%",
             rate, cycles1 - cycles0, 100.0 * real'(busy1[0] - busy0[0]) / real'(cycles1 - cycles0),
             100.0 * real'(busy1[1] - busy0[1]) / real'(cycles1 - cycles0));
    if (rate < 63.0)
      fail($sformatf("throughput %0.2f bytes per cycle, below 63.0", rate));
    wait_drained("throughput");
    stop_strip("throughput");
  endtask

  task automatic phase_rdw();
    bytes_t stream;
    beat_t  beats [$];
    start_strip(1'b1, 0);
    for (int f = 0; f < 3; f++) begin
      stream.delete();
      for (int r = 0; r < 120; r++) begin
        int pick = random_range(0, 9);
        rdw_record(stream, pick < 5 ? random_range(16, 120) : pick < 9 ? random_range(121, 600) : random_range(601, 2500));
      end
      make_beats(stream, beats, f == 1 ? 30 : 0, 5);
      add_file(beats, 1'b1, 0, 1'b0);
    end
    // long batches with a short one of their own after them on the same side, so that a beat
    // holds the ends of two batches
    stream.delete();
    for (int r = 0; r < 40; r++) begin
      rdw_record(stream, random_range(497, 511));
      rdw_record(stream, random_range(497, 511));
      rdw_record(stream, random_range(16, 28));
    end
    make_beats(stream, beats, 0, 1);
    add_file(beats, 1'b1, 0, 1'b0);
    // a bad descriptor word ends its file: too long, too short, nonzero tail bytes
    for (int f = 0; f < 3; f++) begin
      stream.delete();
      for (int r = 0; r < 5; r++)
        rdw_record(stream, random_range(16, 200));
      if (f == 0) begin
        stream.push_back(8'h20);
        stream.push_back(8'h01);
        stream.push_back(8'h00);
        stream.push_back(8'h00);
      end else if (f == 1) begin
        stream.push_back(8'h00);
        stream.push_back(8'h0F);
        stream.push_back(8'h00);
        stream.push_back(8'h00);
      end else begin
        stream.push_back(8'h00);
        stream.push_back(8'h40);
        stream.push_back(8'h00);
        stream.push_back(8'h40);
      end
      body(stream, 60);
      for (int r = 0; r < 4; r++)
        rdw_record(stream, 48);
      make_beats(stream, beats, 0, 1);
      add_file(beats, 1'b1, 0, 1'b0);
    end
    wait_drained("rdw");
    stop_strip("rdw");
  endtask

  task automatic phase_cut_files();
    bytes_t stream;
    beat_t  beats [$];
    start_strip(1'b0, 100);
    // the cut record starts in the last beat
    fixed_file(100, 2, 0, 1, 50, 1'b0);
    wait_drained("cut 100");
    stop_strip("cut 100");
    start_strip(1'b0, 72);
    // the cut record would join the open batch
    fixed_file(72, 11, 0, 1, 50, 1'b0);
    wait_drained("cut 72");
    stop_strip("cut 72");
    start_strip(1'b0, 296);
    // the cut record would open a batch of its own, and starts before the last beat
    fixed_file(296, 3, 0, 1, 200, 1'b0);
    fixed_file(296, 4, 0, 1, 0, 1'b0);
    wait_drained("cut 296");
    stop_strip("cut 296");
    start_strip(1'b1, 0);
    // a file cut inside a descriptor word, and one cut inside a record of the open batch
    stream.delete();
    for (int r = 0; r < 5; r++)
      rdw_record(stream, 60);
    stream.push_back(8'h00);
    stream.push_back(8'h30);
    make_beats(stream, beats, 0, 1);
    add_file(beats, 1'b1, 0, 1'b0);
    stream.delete();
    for (int r = 0; r < 5; r++)
      rdw_record(stream, 60);
    rdw_record(stream, 100);
    for (int r = 0; r < 20; r++)
      void'(stream.pop_back());
    make_beats(stream, beats, 0, 1);
    add_file(beats, 1'b1, 0, 1'b0);
    wait_drained("cut files");
    stop_strip("cut files");
  endtask

  task automatic phase_keep();
    bytes_t stream;
    beat_t  beats [$];
    start_strip(1'b0, 48);
    // a short middle beat, a split middle beat and an empty middle beat
    body(stream, 48 * 40);
    make_beats(stream, beats, 0, 1);
    beats[5].keep = run_mask(40);
    beats[9].keep = 64'hFF00FF00FF00FFFF;
    beats[14].keep = '0;
    add_file(beats, 1'b0, 48, 1'b0);
    wait_drained("keep fixed");
    stop_strip("keep fixed");
    start_strip(1'b1, 0);
    // a split last beat cuts the file short
    stream.delete();
    for (int r = 0; r < 4; r++)
      rdw_record(stream, 48);
    make_beats(stream, beats, 0, 1);
    beats[beats.size() - 1].keep = 64'h00FF00FF;
    add_file(beats, 1'b1, 0, 1'b0);
    // a short beat splits a descriptor word
    stream.delete();
    for (int r = 0; r < 6; r++)
      rdw_record(stream, 60);
    make_beats(stream, beats, 0, 1);
    beats[1].keep = run_mask(58);
    add_file(beats, 1'b1, 0, 1'b0);
    wait_drained("keep rdw");
    stop_strip("keep rdw");
  endtask

  // records shorter than a beat take a cycle each; the lanes walk fast here
  task automatic phase_short_records();
    int lengths [3] = '{16, 24, 48};
    walk_cycles_per_record = 1;
    foreach (lengths[i]) begin
      longint cycles0, bytes0;
      start_strip(1'b0, lengths[i]);
      fixed_file(lengths[i], 1200, 0, 1, 0, 1'b0);
      wait (taken_beats > 0 && in_queue.size() < 250);
      cycles0 = cycle;
      bytes0 = taken_bytes;
      wait (in_queue.size() < 30);
      $display("%0d-byte records: %0.2f bytes per cycle", lengths[i],
               real'(taken_bytes - bytes0) / real'(cycle - cycles0));
      wait_drained("short records");
      stop_strip("short records");
    end
    walk_cycles_per_record = 37;
  endtask

  task automatic phase_slow_lane();
    start_strip(1'b0, 200);
    credit_delay[5] = 400;
    fixed_file(200, 300, 10, 3, 0, 1'b0);
    wait_drained("slow lane");
    credit_delay[5] = 0;
    stop_strip("slow lane");
  endtask

  task automatic phase_stop();
    int released_before = releases;
    start_strip(1'b0, 64);
    fixed_file(64, 400, 80, 6, 0, 1'b1);
    wait (taken_beats > 0 && in_queue.size() < 250);
    set_run(1'b0);
    repeat (1500) @(posedge core_clk);
    if (rec_tready)
      fail("ready stays high while stopped");
    if (releases == released_before)
      fail("no release batch while stopped");
    $display("stopped mid-file: %0d release batches", releases - released_before);
    set_run(1'b1);
    wait_drained("stop");
    stop_strip("stop");
  endtask

  task automatic phase_long_records();
    bytes_t stream;
    beat_t  beats [$];
    start_strip(1'b1, 0);
    stream.delete();
    rdw_record(stream, 40);
    rdw_record(stream, 8190);
    rdw_record(stream, 20);
    rdw_record(stream, 8192);
    rdw_record(stream, 8161);
    rdw_record(stream, 500);
    make_beats(stream, beats, 0, 1);
    add_file(beats, 1'b1, 0, 1'b0);
    wait_drained("long rdw");
    stop_strip("long rdw");
    start_strip(1'b0, 8192);
    fixed_file(8192, 5, 0, 1, 0, 1'b0);
    wait_drained("long fixed");
    stop_strip("long fixed");
  endtask

  task automatic finish_bench();
    if (next_record != records.size())
      fail($sformatf("%0d of %0d records delivered", next_record, records.size()));
    if (placed.size() != 0)
      fail($sformatf("%0d batches left out of rotation order", placed.size()));
    if (empties.size() != expect_empty)
      fail($sformatf("%0d batches of a cut record alone, expected %0d", empties.size(), expect_empty));
    if (seen_trunc != expect_trunc)
      fail($sformatf("%0d truncation pulses, expected %0d", seen_trunc, expect_trunc));
    if (seen_rdw != expect_rdw)
      fail($sformatf("%0d descriptor word errors, expected %0d", seen_rdw, expect_rdw));
    if (seen_keep != expect_keep)
      fail($sformatf("%0d keep errors, expected %0d", seen_keep, expect_keep));
    if (seen_framed != records.size())
      fail($sformatf("%0d records framed, expected %0d", seen_framed, records.size()));
    $display("%0d records in %0d batches, %0d release batches, %0d cycles", records.size(), data_batches,
             releases, cycle);
    $display("covered: %0d split descriptor words (%0d after a short beat), %0d beats with two record starts,",
             split_words, short_split_words, double_starts);
    $display("         %0d batches of a cut record alone, %0d tails sent unused, %0d long batches moved on,",
             empties.size(), flushed_tails, long_moves);
    $display("         %0d beats with the ends of two batches", double_ends);
    if (split_words == 0 || short_split_words == 0 || double_starts == 0 || empties.size() == 0
        || double_ends == 0
        || flushed_tails == 0 || long_moves == 0 || releases == 0)
      fail("a case of the bench was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    for (int k = 0; k < LANES; k++) begin
      credit_delay[k] = 0;
      cut_length[k] = -1;
    end
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_srst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    if (rec_tready || !idle)
      fail($sformatf("after the reset: ready %0b and idle %0b with RUN low", rec_tready, idle));
    phase_throughput();
    phase_rdw();
    phase_cut_files();
    phase_keep();
    phase_short_records();
    phase_slow_lane();
    phase_stop();
    phase_long_records();
    repeat (100) @(posedge core_clk);
    finish_bench();
  end

endmodule

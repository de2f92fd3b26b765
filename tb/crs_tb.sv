`timescale 1ns/1ps

module crs_tb;

  localparam int LANES = 7;
  localparam int WEST = (LANES + 1) / 2;
  localparam int SLOTS = 8;
  localparam int USER_W = 67;

  // word flags
  localparam int U_NULL = 0;
  localparam int U_ERROR = 1;
  localparam int U_FIRST = 2;
  localparam int U_LAST = 3;
  localparam int U_FILE_END = 4;
  localparam int U_SEQ = 5;
  localparam int U_RECORDS = 37;
  localparam int U_FIRST_COL = 46;
  localparam int U_COLS = 58;

  // registers
  localparam int R_CONTROL = 'h100;
  localparam int R_RECLEN = 'h101;
  localparam int R_STATUS = 'h102;
  localparam int R_ERRORS = 'h103;
  localparam int R_RECORDS = 'h104;
  localparam int R_LANES = 'h105;
  localparam int L_CONTROL = 'h100;
  localparam int L_FIELDS = 'h101;
  localparam int L_COLUMNS = 'h102;
  localparam int L_STATUS = 'h103;
  localparam int L_ERRORS = 'h104;
  localparam int L_RECORDS = 'h105;
  localparam int L_LANE_ID = 'h106;

  localparam int ST_DONE = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_NONE = 2;
  localparam int ST_ANY = -1;
  localparam int ST_DONE_OR_ERROR = -2;

  // head.hex file fields
  localparam int F_MODE = 0;
  localparam int F_RECLEN = 1;
  localparam int F_PROG = 2;
  localparam int F_FIELDS = 3;
  localparam int F_COLUMNS = 4;
  localparam int F_BEAT = 5;
  localparam int F_BEATS = 6;
  localparam int F_BATCH = 7;
  localparam int F_BATCHES = 8;
  localparam int F_RECORDS = 9;
  localparam int F_STRIP_ERRORS = 10;
  localparam int F_READY = 11;
  localparam int F_TABLE = 12;
  localparam int F_BYTES = 13;
  localparam int F_WORDS = 14;
  localparam int F_FIRST_SEQ = 15;
  localparam int F_PAUSE = 16;
  localparam int F_STOP_BEATS = 17;
  localparam int F_FLAGS = 18;
  localparam int FILE_WORDS = 19;
  localparam int FLAG_CONTINUES = 1;
  localparam int FLAG_DISABLE = 2;

  localparam int HEAD_MAX = 16 + FILE_WORDS * 64;
  localparam int POOL_MAX = 4096;
  localparam int BEAT_MAX = 2048;
  localparam int BATCH_MAX = 4096;
  localparam int WORD_MAX = 32768;
  localparam int TABLE_MAX = 16384;
  localparam int PROG_MAX = 1024;

  // ring request states
  localparam int Q_FREE = 0;
  localparam int Q_QUEUED = 1;
  localparam int Q_SENT = 2;
  localparam int Q_TAKEN = 3;
  localparam int Q_DONE = 4;
  localparam int Q_LOST = 5;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic rec_tvalid = 1'b0;
  wire rec_tready;
  logic [511:0] rec_tdata = '0;
  logic [63:0] rec_tkeep = '0;
  logic rec_tlast = 1'b0;
  wire col_tvalid;
  logic col_tready = 1'b0;
  wire [511:0] col_tdata;
  wire [63:0] col_tkeep;
  wire [8*USER_W-1:0] col_tuser;
  wire col_tlast;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [4*LANES+4:0] scan_in = '0;
  wire [4*LANES+4:0] scan_out;

  crs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .rec_tlast      (rec_tlast),
    .col_tvalid     (col_tvalid),
    .col_tready     (col_tready),
    .col_tdata      (col_tdata),
    .col_tkeep      (col_tkeep),
    .col_tuser      (col_tuser),
    .col_tlast      (col_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case data
  logic [31:0] head [HEAD_MAX];
  logic [511:0] pool [POOL_MAX];
  logic [111:0] beat_list [BEAT_MAX];
  logic [127:0] batch_list [BATCH_MAX];
  logic [131:0] word_list [WORD_MAX];
  logic [67:0] table_list [TABLE_MAX];
  logic [63:0] prog_list [PROG_MAX];

  string test_name;
  string case_dir;
  bit cases_given = 1'b0;
  real period_ns = 1.0;
  int errors = 0;
  bit hung = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;

  // rotation position to lane, and lane to position: west and east lanes in turn
  int rotation [LANES];
  int rotation_slot [LANES];

  function automatic void make_rotation();
    int position = 0;
    for (int index = 0; index < WEST; index++) begin
      rotation[position++] = index;
      if (WEST + index < LANES)
        rotation[position++] = WEST + index;
    end
    for (int p = 0; p < LANES; p++)
      rotation_slot[rotation[p]] = p;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL %s: %s", test_name, message);
    if (errors <= 20)
      $error("[%0t ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic int file_field(int file, int index);
    return int'(head[16 + FILE_WORDS * file + index]);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring clock runs at a non-integer phase to the core clock
  initial begin
    #3.37;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // core side state

  int reset_low = 0;
  int reset_high = 1000;
  bit core_dead = 1'b1;
  bit core_started = 1'b0;

  // input driver
  bit in_active = 1'b0;
  int in_entry = 0;
  int in_entry_last = 0;
  int in_offset = 0;
  int in_gap = 0;
  int in_beats_total = 0;
  int in_beats_taken = 0;
  longint in_bytes_taken = 0;
  int figure_beat_start = -1;
  int figure_beat_end = -1;
  longint figure_cycle_start = 0;
  longint figure_cycle_end = 0;
  bit run_allowed = 1'b0;
  int in_pause_at = -1;
  int stop_limit = -1;
  longint stop_cycle = 0;
  int last_beat_bytes = 0;
  longint run_clear_cycle = -1;

  // output expectations
  longint unsigned slot_queue [SLOTS][$];
  int words_left = 0;
  int words_seen = 0;
  bit rotation_known = 1'b0;
  int rotation_position = 0;
  int pending_file = -1;
  int expect_lane_errors [LANES];
  int expect_lane_records [LANES];
  longint expect_records = 0;
  int ready_percent = 100;
  int ready_force = -1;
  bit hold_valid = 1'b0;
  logic [511:0] hold_data;
  logic [63:0] hold_keep;
  logic [8*USER_W-1:0] hold_user;
  logic hold_last;
  int empty_beats = 0;

  int slot_words [SLOTS];
  longint expect_chunk_seq [SLOTS];
  int expect_chunk_records [SLOTS];
  int expect_chunk_first_col [SLOTS];
  int expect_chunk_position [SLOTS];

  // order rebuild
  bit rebuild_on = 1'b0;
  int rebuild_file = -1;
  int rebuild_base = 0;
  int rebuild_columns = 0;
  int rebuild_records = 0;
  longint rebuild_first_seq = 0;
  bit rebuild_seen [];
  int rebuild_count = 0;
  bit chunk_open [SLOTS];
  longint chunk_seq [SLOTS];
  int chunk_records [SLOTS];
  int chunk_first_col [SLOTS];
  int chunk_cols [SLOTS];
  int chunk_position [SLOTS];

  function automatic int low_run(logic [63:0] keep);
    int count = 0;
    while (count < 64 && keep[count])
      count++;
    return count;
  endfunction

  function automatic int entry_run(int entry);
    return int'(beat_list[entry][111:96]);
  endfunction

  function automatic int entry_gap(int entry);
    return int'(beat_list[entry][95:84]);
  endfunction

  function automatic longint unsigned pack_expect(int word, longint seq_base, bit file_end);
    return (longint'(word) << 33) | (longint'(file_end) << 32) | (seq_base & 64'hFFFF_FFFF);
  endfunction

  function automatic void clear_expectations();
    for (int k = 0; k < SLOTS; k++) begin
      slot_queue[k].delete();
      chunk_open[k] = 1'b0;
    end
    words_left = 0;
    pending_file = -1;
  endfunction

  function automatic void enqueue_file(int file);
    int first = file_field(file, F_BATCH);
    int count = file_field(file, F_BATCHES);
    for (int b = 0; b < count; b++) begin
      logic [127:0] entry = batch_list[first + b];
      int lane = rotation[(rotation_position + b) % LANES];
      int word_count = int'(entry[23:0]);
      int word_start = int'(entry[47:24]);
      longint seq = longint'(entry[79:48]);
      expect_lane_errors[lane] |= int'(entry[102:97]);
      expect_lane_records[lane] += int'(entry[95:80]);
      for (int w = 0; w < word_count; w++)
        slot_queue[lane].push_back(pack_expect(word_start + w, seq, entry[96] && w == word_count - 1));
    end
    rotation_position = (rotation_position + count) % LANES;
  endfunction

  // the rotation position after a stop or a reset depends on the release batches dealt
  // while stopped, so it is taken from the first word of the file and then held
  function automatic bit infer_rotation(int slot, logic [USER_W-1:0] user);
    int first = file_field(pending_file, F_BATCH);
    int count = file_field(pending_file, F_BATCHES);
    longint seq = longint'(user[U_SEQ +: 32]);
    if (!user[U_FIRST]) begin
      fail($sformatf("slot %0d: first word after restart is no chunk start (user %h)", slot, user));
      return 1'b0;
    end
    for (int b = 0; b < count; b++) begin
      logic [127:0] entry = batch_list[first + b];
      longint start = longint'(entry[79:48]);
      longint records = longint'(entry[95:80]);
      if (((seq - start) & 64'hFFFF_FFFF) < records) begin
        // the data batches alone would give the old position; release batches may move it
        $display("rotation of file %0d starts at position %0d, data batches alone give %0d (cycle %0d)",
                 pending_file, (rotation_slot[slot] - b % LANES + LANES) % LANES, rotation_position, cycle);
        rotation_position = (rotation_slot[slot] - b % LANES + LANES) % LANES;
        rotation_known = 1'b1;
        enqueue_file(pending_file);
        pending_file = -1;
        return 1'b1;
      end
    end
    fail($sformatf("slot %0d: first word has seq %0d, which no batch of file %0d starts", slot, seq,
                   pending_file));
    return 1'b0;
  endfunction

  function automatic void rebuild_word(int slot, logic [USER_W-1:0] user, logic [63:0] data);
    longint record;
    int column;
    int index;
    logic [67:0] expected;
    if (!chunk_open[slot]) begin
      if (!user[U_FIRST]) begin
        fail($sformatf("rebuild: slot %0d word outside a chunk", slot));
        return;
      end
      chunk_open[slot] = 1'b1;
      chunk_seq[slot] = longint'(user[U_SEQ +: 32]);
      chunk_records[slot] = int'(user[U_RECORDS +: 9]);
      chunk_first_col[slot] = int'(user[U_FIRST_COL +: 12]);
      chunk_cols[slot] = int'(user[U_COLS +: 9]);
      chunk_position[slot] = 0;
      if (chunk_records[slot] == 0 || chunk_cols[slot] == 0) begin
        fail($sformatf("rebuild: slot %0d chunk with %0d records and %0d cols", slot,
                       chunk_records[slot], chunk_cols[slot]));
        chunk_open[slot] = 1'b0;
        return;
      end
    end else if (user[U_FIRST]) begin
      fail($sformatf("rebuild: slot %0d chunk start inside a chunk", slot));
    end
    record = ((chunk_seq[slot] - rebuild_first_seq) & 64'hFFFF_FFFF)
             + longint'(chunk_position[slot] % chunk_records[slot]);
    column = chunk_first_col[slot] + chunk_position[slot] / chunk_records[slot];
    chunk_position[slot]++;
    if (user[U_LAST] != (chunk_position[slot] == chunk_records[slot] * chunk_cols[slot]))
      fail($sformatf("rebuild: slot %0d chunk_last %0d at position %0d of %0d x %0d", slot,
                     user[U_LAST], chunk_position[slot] - 1, chunk_records[slot], chunk_cols[slot]));
    if (chunk_position[slot] >= chunk_records[slot] * chunk_cols[slot])
      chunk_open[slot] = 1'b0;
    if (record >= longint'(rebuild_records) || column >= rebuild_columns) begin
      fail($sformatf("rebuild: slot %0d word for record %0d column %0d is outside the file", slot,
                     record, column));
      return;
    end
    index = int'(record) * rebuild_columns + column;
    if (rebuild_seen[index])
      fail($sformatf("rebuild: record %0d column %0d seen twice", record, column));
    rebuild_seen[index] = 1'b1;
    rebuild_count++;
    expected = table_list[rebuild_base + index];
    if (expected[63:0] !== data || expected[64] !== user[U_NULL] || expected[65] !== user[U_ERROR])
      fail($sformatf("rebuild: record %0d column %0d expected data %h null %0d error %0d, seen %h %0d %0d",
                     record, column, expected[63:0], expected[64], expected[65], data,
                     user[U_NULL], user[U_ERROR]));
  endfunction

  function automatic string describe(logic [USER_W-1:0] user, logic [63:0] data);
    string text;
    text = $sformatf("data %h null %0d error %0d first %0d last %0d end %0d", data, user[U_NULL],
                     user[U_ERROR], user[U_FIRST], user[U_LAST], user[U_FILE_END]);
    if (user[U_FIRST])
      text = {text, $sformatf(" seq %0d records %0d first_col %0d cols %0d", user[U_SEQ +: 32],
                              user[U_RECORDS +: 9], user[U_FIRST_COL +: 12], user[U_COLS +: 9])};
    return text;
  endfunction

  function automatic void check_word(int slot, logic [USER_W-1:0] user, logic [63:0] data);
    longint unsigned entry;
    logic [131:0] word;
    logic [USER_W-1:0] expected_user;
    logic [USER_W-1:0] mask;
    if (slot_queue[slot].size() == 0 && pending_file >= 0) begin
      if (!infer_rotation(slot, user))
        return;
    end
    if (slot_queue[slot].size() == 0) begin
      fail($sformatf("slot %0d: unexpected word user %h data %h", slot, user, data));
      return;
    end
    entry = slot_queue[slot].pop_front();
    words_left--;
    words_seen++;
    word = word_list[int'(entry >> 33)];
    expected_user = word[130:64];
    if (expected_user[U_FIRST])
      expected_user[U_SEQ +: 32] = expected_user[U_SEQ +: 32] + entry[31:0];
    if (entry[32])
      expected_user[U_FILE_END] = 1'b1;
    if (expected_user[U_FIRST]) begin
      expect_chunk_seq[slot] = longint'(expected_user[U_SEQ +: 32]);
      expect_chunk_records[slot] = int'(expected_user[U_RECORDS +: 9]);
      expect_chunk_first_col[slot] = int'(expected_user[U_FIRST_COL +: 12]);
      expect_chunk_position[slot] = 0;
    end
    slot_words[slot]++;
    // chunk fields are defined on the chunk's first word only
    mask = expected_user[U_FIRST] ? '1 : {{(USER_W - U_SEQ){1'b0}}, {U_SEQ{1'b1}}};
    if ((user & mask) !== (expected_user & mask) || data !== word[63:0])
      fail($sformatf("slot %0d word %0d (record seq %0d column %0d): expected %s; seen %s", slot,
                     slot_words[slot] - 1,
                     expect_chunk_seq[slot] + expect_chunk_position[slot] % expect_chunk_records[slot],
                     expect_chunk_first_col[slot] + expect_chunk_position[slot] / expect_chunk_records[slot],
                     describe(expected_user, word[63:0]), describe(user, data)));
    expect_chunk_position[slot]++;
    if (rebuild_on)
      rebuild_word(slot, user, data);
  endfunction

  function automatic void watch_output();
    bit file_end;
    if (!(col_tvalid && col_tready))
      return;
    file_end = 1'b0;
    if (col_tkeep == '0)
      empty_beats++;
    for (int k = 0; k < SLOTS; k++) begin
      logic [7:0] keep = col_tkeep[8 * k +: 8];
      logic [USER_W-1:0] user = col_tuser[USER_W * k +: USER_W];
      logic [63:0] data = col_tdata[64 * k +: 64];
      if (keep == 8'hFF && k >= LANES) begin
        fail($sformatf("slot %0d holds a word, with %0d lanes (user %h data %h)", k, LANES, user, data));
      end else if (keep == 8'hFF) begin
        file_end |= user[U_FILE_END];
        check_word(k, user, data);
        last_progress = cycle;
      end else if (keep != 8'h00) begin
        fail($sformatf("slot %0d: partial keep %b", k, keep));
      end else if (user != '0 || data != '0) begin
        fail($sformatf("slot %0d: empty slot carries user %h data %h", k, user, data));
      end
    end
    if (col_tlast !== file_end)
      fail($sformatf("col_tlast %0d but the beat's file_end is %0d", col_tlast, file_end));
  endfunction

  function automatic void watch_hold();
    // a beat offered and not taken must stay unchanged
    if (hold_valid && !core_dead && reset_low == 0) begin
      if (!col_tvalid)
        fail("col_tvalid fell before its beat was taken");
      else if (col_tdata !== hold_data || col_tkeep !== hold_keep || col_tuser !== hold_user
               || col_tlast !== hold_last)
        fail("column beat changed while col_tready was low");
    end
    hold_valid = col_tvalid && !col_tready && !core_dead;
    hold_data = col_tdata;
    hold_keep = col_tkeep;
    hold_user = col_tuser;
    hold_last = col_tlast;
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    cycle <= cycle + 1;

    if (!core_rst_n) begin
      reset_low++;
      reset_high = 0;
    end else if (reset_low > 0) begin
      reset_low = 0;
      reset_high = 1;
    end else if (reset_high < 1000) begin
      reset_high++;
    end
    // the first edge after a reset asserts still shows the state from before it
    core_dead = reset_low >= 2 || (reset_high >= 1 && reset_high <= 3);

    if (reset_low == 1 && !core_started) begin
      // the first edge of the power-up reset shows the strip's undefined outputs
    end else if (core_dead) begin
      if (rec_tready)
        fail("rec_tready high during a core reset or the 2 cycles after it");
      if (col_tvalid)
        fail("col_tvalid high during a core reset or the 2 cycles after it");
    end else begin
      if (run_clear_cycle >= 0 && cycle > run_clear_cycle) begin
        run_allowed = 1'b0;
        run_clear_cycle = -1;
      end
      if (rec_tready && !run_allowed)
        fail("rec_tready high while RUN is clear");
      watch_output();
    end
    watch_hold();
    if (reset_high == 1)
      core_started = 1'b1;
    if (reset_low == 1) begin
      clear_expectations();
      run_allowed = 1'b0;
      hold_valid = 1'b0;
    end

    // record input
    taken = rec_tvalid && rec_tready && !core_dead;
    if (taken) begin
      in_beats_taken++;
      if (stop_limit >= 0 && in_beats_taken == stop_limit)
        stop_cycle = cycle;
      // The input skid can take one beat past the record in progress before the framer has
      // seen that record end, so one such beat is allowed and printed.
      if (stop_limit >= 0 && in_beats_taken == stop_limit + 1)
        $display("note: beat %0d taken at cycle %0d after RUN fell; the record in progress ended in beat %0d, taken at cycle %0d",
                 in_beats_taken, cycle, stop_limit, stop_cycle);
      if (stop_limit >= 0 && in_beats_taken > stop_limit + 1)
        fail($sformatf("beat %0d taken after RUN fell, and the record in progress ends in beat %0d",
                       in_beats_taken, stop_limit));
      last_beat_bytes = low_run(rec_tkeep);
      in_bytes_taken += last_beat_bytes;
      last_progress = cycle;
      if (in_beats_taken == figure_beat_start)
        figure_cycle_start = cycle;
      if (in_beats_taken == figure_beat_end)
        figure_cycle_end = cycle;
      if (in_offset + 1 < entry_run(in_entry)) begin
        in_offset++;
        in_gap = 0;
      end else begin
        in_entry++;
        in_offset = 0;
        if (in_entry > in_entry_last)
          in_active = 1'b0;
        else
          in_gap = entry_gap(in_entry);
      end
    end
    if (!in_active) begin
      rec_tvalid <= 1'b0;
    end else if (taken || !rec_tvalid) begin
      if (in_pause_at >= 0 && in_beats_taken >= in_pause_at) begin
        rec_tvalid <= 1'b0;
      end else if (in_gap > 0) begin
        in_gap--;
        rec_tvalid <= 1'b0;
      end else begin
        logic [111:0] entry;
        bit final_beat;
        entry = beat_list[in_entry];
        final_beat = in_offset == entry_run(in_entry) - 1;
        rec_tvalid <= 1'b1;
        rec_tdata <= pool[int'(entry[79:64]) + in_offset];
        rec_tkeep <= final_beat ? entry[63:0] : '1;
        rec_tlast <= final_beat ? entry[80] : 1'b0;
      end
    end

    if (ready_force >= 0)
      col_tready <= ready_force[0];
    else
      col_tready <= ($urandom % 100) < ready_percent;
  end

  task automatic input_start(int file);
    int total = 0;
    in_entry = file_field(file, F_BEAT);
    in_entry_last = in_entry + file_field(file, F_BEATS) - 1;
    for (int e = in_entry; e <= in_entry_last; e++)
      total += entry_run(e);
    in_beats_total = total;
    in_beats_taken = 0;
    in_bytes_taken = 0;
    in_offset = 0;
    in_gap = file_field(file, F_BEATS) > 0 ? entry_gap(in_entry) : 0;
    in_pause_at = file_field(file, F_PAUSE);
    stop_limit = -1;
    in_active = file_field(file, F_BEATS) > 0;
  endtask

  task automatic input_abort();
    in_active = 1'b0;
  endtask

  // ring controller

  int rq_state [16];
  logic [63:0] rq_message [16];
  logic [63:0] rq_answer [16];
  int rq_answers [16];
  int rq_busy [16];
  longint rq_lost_cycle [16];
  int tag_next = 0;
  logic [63:0] tx_message [$];
  int tx_tag [$];
  bit sent_valid [2];
  logic [63:0] sent_message [2];
  int sent_tag [2];
  int taken_tag = -1;
  int run_valid = 0;
  int ring_low = 0;
  bit ring_started = 1'b0;
  int ring_high = 1000;
  bit ring_dead = 1'b1;
  int ring_completed = 0;
  int ring_mark = 0;
  int busy_seen = 0;
  int passed_seen = 0;
  bit ring_send_hold = 1'b0;
  bit rq_serial [16];

  function automatic logic [63:0] ring_message(int kind, bit write, int hop, int tag, int unit,
                                               int status, int reserved, int address,
                                               logic [31:0] data);
    logic [63:0] message = '0;
    message[63:62] = kind[1:0];
    message[61] = write;
    message[60:57] = hop[3:0];
    message[56:53] = tag[3:0];
    message[52:49] = unit[3:0];
    message[48:46] = status[2:0];
    message[45:42] = reserved[3:0];
    message[41:32] = address[9:0];
    message[31:0] = data;
    return message;
  endfunction

  function automatic void ring_lose(int tag);
    if (tag >= 0 && (rq_state[tag] == Q_SENT || rq_state[tag] == Q_TAKEN)) begin
      rq_state[tag] = Q_LOST;
      rq_lost_cycle[tag] = ring_cycle;
    end
  endfunction

  function automatic void ring_watch(bit out_valid, logic [63:0] out_data);
    if (sent_valid[1]) begin
      logic [63:0] input_message = sent_message[1];
      int tag = sent_tag[1];
      if (input_message[63:62] == 2'd0 && input_message[60:57] == 4'd0) begin
        if (!out_valid) begin
          if (tag >= 0) begin
            if (taken_tag >= 0)
              fail($sformatf("ring: request tag %0d taken while tag %0d is pending", tag, taken_tag));
            rq_state[tag] = Q_TAKEN;
            taken_tag = tag;
          end
        end else if (out_data === {2'd2, input_message[61:0]}) begin
          busy_seen++;
          if (tag >= 0) begin
            rq_busy[tag]++;
            rq_state[tag] = Q_QUEUED;
            tx_message.push_back(rq_message[tag]);
            tx_tag.push_back(tag);
          end
        end else begin
          fail($sformatf("ring: request %h was followed by %h", input_message, out_data));
        end
      end else begin
        logic [63:0] expected = input_message;
        if (input_message[63:62] == 2'd0)
          expected[60:57] = input_message[60:57] - 4'd1;
        if (!out_valid || out_data !== expected)
          fail($sformatf("ring: message %h should pass as %h, seen valid %0d data %h", input_message,
                         expected, out_valid, out_data));
        else
          passed_seen++;
      end
    end else if (out_valid) begin
      int tag = int'(out_data[56:53]);
      if (out_data[63:62] != 2'd1) begin
        fail($sformatf("ring: message %h appeared without input", out_data));
      end else if (taken_tag < 0 || tag != taken_tag) begin
        fail($sformatf("ring: response %h matches no pending request (tag %0d pending)", out_data,
                       taken_tag));
      end else begin
        logic [63:0] request = rq_message[tag];
        if (out_data[61] !== request[61] || out_data[60:57] !== 4'd0 || out_data[52:49] !== request[52:49]
            || out_data[45:42] !== request[45:42] || out_data[41:32] !== request[41:32])
          fail($sformatf("ring: response %h does not fit request %h", out_data, request));
        rq_answer[tag] = out_data;
        rq_answers[tag]++;
        rq_state[tag] = Q_DONE;
        taken_tag = -1;
        ring_completed++;
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    bit out_valid;
    logic [63:0] out_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    ring_cycle <= ring_cycle + 1;

    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
    end else if (ring_low > 0) begin
      ring_low = 0;
      ring_high = 1;
    end else if (ring_high < 1000) begin
      ring_high++;
    end
    ring_dead = ring_low >= 2 || (ring_high >= 1 && ring_high <= 3);

    if (ring_low == 1 && !ring_started) begin
      // the first edge of the power-up reset shows the stop's undefined output
    end else if (ring_dead) begin
      if (out_valid)
        fail($sformatf("ring_out_valid high during a ring reset or the 2 cycles after it (%h)", out_data));
    end else begin
      ring_watch(out_valid, out_data);
    end
    if (ring_high == 1)
      ring_started = 1'b1;
    if (ring_low == 1) begin
      // what the stop held or had not yet sampled is dropped
      ring_lose(taken_tag);
      ring_lose(sent_tag[0]);
      taken_tag = -1;
      sent_valid[0] = 1'b0;
    end
    if (ring_dead) begin
      if (sent_valid[1])
        ring_lose(sent_tag[1]);
    end

    sent_valid[1] = sent_valid[0];
    sent_message[1] = sent_message[0];
    sent_tag[1] = sent_tag[0];

    // a queued access goes out in the cycle its predecessor's answer arrives
    if (tx_message.size() > 0 && run_valid < 15 && !ring_send_hold && !serial_wait()
        && (ring_rst_n && (ring_high == 1 || !ring_dead))) begin
      logic [63:0] message;
      int tag;
      message = tx_message.pop_front();
      tag = tx_tag.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= message;
      sent_valid[0] = 1'b1;
      sent_message[0] = message;
      sent_tag[0] = tag;
      run_valid++;
      if (tag >= 0)
        rq_state[tag] = Q_SENT;
      // a request sent in the first cycle after a ring reset reaches a stop that is still held
      if (ring_high == 1 && tag >= 0)
        ring_lose(tag);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom, $urandom};
      sent_valid[0] = 1'b0;
      sent_tag[0] = -1;
      run_valid = 0;
    end
  end

  function automatic bit serial_wait();
    if (tx_tag[0] < 0 || !rq_serial[tx_tag[0]])
      return 1'b0;
    for (int t = 0; t < 16; t++)
      if (rq_state[t] == Q_SENT || rq_state[t] == Q_TAKEN)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic ring_post(bit write, int unit, int address, logic [31:0] data, output int tag,
                           input int hop = 0, input bit serial = 1'b0);
    int tries = 0;
    // tags rotate, and a lost tag rests a while so that a late answer cannot pass for a new one
    forever begin
      tag = tag_next;
      tag_next = (tag_next + 1) % 16;
      if (rq_state[tag] == Q_FREE || (rq_state[tag] == Q_LOST && ring_cycle - rq_lost_cycle[tag] > 200))
        break;
      tries++;
      if (tries % 16 == 0)
        @(posedge ring_clk);
      if (tries > 16 * 4000) begin
        fail("ring: no free tag");
        return;
      end
    end
    rq_message[tag] = ring_message(0, write, hop, tag, unit, 0, 0, address, data);
    rq_serial[tag] = serial;
    rq_state[tag] = Q_QUEUED;
    rq_answers[tag] = 0;
    rq_busy[tag] = 0;
    tx_message.push_back(rq_message[tag]);
    tx_tag.push_back(tag);
  endtask

  task automatic ring_raw(logic [63:0] message);
    tx_message.push_back(message);
    tx_tag.push_back(-1);
  endtask

  // status -1 means the request was lost, -2 that it went unanswered
  task automatic ring_wait(int tag, output int status, output logic [31:0] data, input int limit = 3000);
    int waited = 0;
    while (rq_state[tag] != Q_DONE && rq_state[tag] != Q_LOST && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rq_state[tag] == Q_DONE) begin
      status = int'(rq_answer[tag][48:46]);
      data = rq_answer[tag][31:0];
      rq_state[tag] = Q_FREE;
    end else if (rq_state[tag] == Q_LOST) begin
      status = -1;
      data = '0;
    end else begin
      fail($sformatf("ring: request %h left unanswered after %0d ring cycles", rq_message[tag], limit));
      if (taken_tag == tag)
        taken_tag = -1;
      status = -2;
      data = '0;
      rq_state[tag] = Q_LOST;
      rq_lost_cycle[tag] = ring_cycle;
    end
  endtask

  function automatic bit status_ok(int status, int expected);
    if (expected == ST_ANY)
      return status >= 0;
    if (expected == ST_DONE_OR_ERROR)
      return status == ST_DONE || status == ST_ERROR;
    return status == expected;
  endfunction

  task automatic reg_access(bit write, int unit, int address, logic [31:0] data, int expected_status,
                            output logic [31:0] read_data, input string what = "");
    int tag;
    int status;
    ring_post(write, unit, address, data, tag);
    ring_wait(tag, status, read_data);
    if (!status_ok(status, expected_status))
      fail($sformatf("%s: %s unit %0d address %h: status %0d, expected %0d", what, write ? "write" : "read",
                     unit, address, status, expected_status));
  endtask

  task automatic reg_write(int unit, int address, logic [31:0] data, int expected_status = ST_DONE,
                           input string what = "");
    logic [31:0] ignored;
    reg_access(1'b1, unit, address, data, expected_status, ignored, what);
  endtask

  // the data field of a read request is ignored, so it carries noise
  task automatic reg_read(int unit, int address, output logic [31:0] data, input int expected_status = ST_DONE,
                          input string what = "");
    reg_access(1'b0, unit, address, $urandom, expected_status, data, what);
  endtask

  task automatic reg_expect(int unit, int address, logic [31:0] expected, logic [31:0] mask = '1,
                            input string what = "");
    logic [31:0] data;
    reg_read(unit, address, data, ST_DONE, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: unit %0d register %h reads %h, expected %h (mask %h)", what, unit, address,
                     data, expected, mask));
  endtask

  // accesses whose answers nothing waits for are queued and sent back to back
  bit pq_write [$];
  int pq_unit [$];
  int pq_address [$];
  logic [31:0] pq_data [$];
  int pq_status [$];
  bit pq_check [$];
  logic [31:0] pq_mask [$];
  string pq_what [$];

  function automatic void queue_access(bit write, int unit, int address, logic [31:0] data, int status,
                                       bit check, logic [31:0] mask, string what);
    pq_write.push_back(write);
    pq_unit.push_back(unit);
    pq_address.push_back(address);
    pq_data.push_back(data);
    pq_status.push_back(status);
    pq_check.push_back(check);
    pq_mask.push_back(mask);
    pq_what.push_back(what);
  endfunction

  function automatic void queue_write(int unit, int address, logic [31:0] data, string what);
    queue_access(1'b1, unit, address, data, ST_DONE, 1'b0, '0, what);
  endfunction

  function automatic void queue_expect(int unit, int address, logic [31:0] expected, logic [31:0] mask,
                                       string what);
    queue_access(1'b0, unit, address, expected, ST_DONE, 1'b1, mask, what);
  endfunction

  task automatic send_queue();
    int tags [$];
    int index [$];
    int next = 0;
    while (next < pq_unit.size() || tags.size() > 0) begin
      while (next < pq_unit.size() && tags.size() < 4) begin
        int tag;
        ring_post(pq_write[next], pq_unit[next], pq_address[next], pq_write[next] ? pq_data[next] : $urandom,
                  tag, 0, 1'b1);
        tags.push_back(tag);
        index.push_back(next);
        next++;
      end
      begin
        int tag = tags.pop_front();
        int i = index.pop_front();
        int status;
        logic [31:0] data;
        ring_wait(tag, status, data);
        if (!status_ok(status, pq_status[i]))
          fail($sformatf("%s: %s unit %0d address %h: status %0d, expected %0d", pq_what[i],
                         pq_write[i] ? "write" : "read", pq_unit[i], pq_address[i], status, pq_status[i]));
        else if (pq_check[i] && (data & pq_mask[i]) !== (pq_data[i] & pq_mask[i]))
          fail($sformatf("%s: unit %0d register %h reads %h, expected %h (mask %h)", pq_what[i], pq_unit[i],
                         pq_address[i], data, pq_data[i], pq_mask[i]));
      end
    end
    pq_write.delete();
    pq_unit.delete();
    pq_address.delete();
    pq_data.delete();
    pq_status.delete();
    pq_check.delete();
    pq_mask.delete();
    pq_what.delete();
  endtask

  // strip control

  logic [63:0] shadow [LANES][128];
  bit shadow_valid [LANES][128];
  int lane_fields [LANES];
  int lane_columns [LANES];
  bit lane_enabled [LANES];
  int strip_mode = -1;
  int strip_reclen = -1;
  bit strip_run = 1'b0;

  task automatic forget_core_state();
    for (int k = 0; k < LANES; k++) begin
      lane_fields[k] = 0;
      lane_columns[k] = 0;
      lane_enabled[k] = 1'b0;
      expect_lane_errors[k] = 0;
      expect_lane_records[k] = 0;
    end
    strip_mode = 0;
    strip_reclen = 0;
    strip_run = 1'b0;
    expect_records = 0;
    // dealing starts over at batch 0 after a core reset
    rotation_known = 1'b1;
    rotation_position = 0;
  endtask

  task automatic write_run(bit run, int mode);
    if (run)
      run_allowed = 1'b1;
    reg_write(0, R_CONTROL, (mode << 1) | int'(run), ST_DONE, run ? "set RUN" : "clear RUN");
    if (!run)
      run_clear_cycle = cycle + 64;
    strip_run = run;
    strip_mode = mode;
  endtask

  task automatic wait_strip_idle(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(0, R_STATUS, status, ST_DONE, what);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) begin
      fail($sformatf("%s: strip STATUS.IDLE stays low", what));
      hung = 1'b1;
    end
  endtask

  task automatic wait_lane_idle(int lane, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(lane + 1, L_STATUS, status, ST_DONE, what);
      polls++;
    end while (status[1:0] != 2'b01 && polls < 40);
    if (status[1:0] != 2'b01) begin
      fail($sformatf("%s: lane %0d STATUS stays %b after ENABLE fell", what, lane, status[1:0]));
      hung = 1'b1;
    end
  endtask

  task automatic stop_strip(string what);
    write_run(1'b0, strip_mode);
    wait_strip_idle(what);
    rotation_known = 1'b0;
  endtask

  task automatic program_lane(int lane, int file);
    int start = file_field(file, F_PROG);
    int fields = file_field(file, F_FIELDS);
    for (int i = 0; i < fields; i++) begin
      logic [63:0] descriptor = prog_list[start + i];
      if (!shadow_valid[lane][i] || shadow[lane][i] !== descriptor) begin
        queue_write(lane + 1, 2 * i, descriptor[31:0], "program low half");
        queue_write(lane + 1, 2 * i + 1, descriptor[63:32], "program high half");
        shadow[lane][i] = descriptor;
        shadow_valid[lane][i] = 1'b1;
      end
    end
    if (lane_fields[lane] != fields) begin
      queue_write(lane + 1, L_FIELDS, fields, "FIELDS");
      lane_fields[lane] = fields;
    end
    if (lane_columns[lane] != file_field(file, F_COLUMNS)) begin
      queue_write(lane + 1, L_COLUMNS, file_field(file, F_COLUMNS), "COLUMNS");
      lane_columns[lane] = file_field(file, F_COLUMNS);
    end
  endtask

  function automatic bit lane_matches(int lane, int file);
    int start = file_field(file, F_PROG);
    int fields = file_field(file, F_FIELDS);
    if (!lane_enabled[lane] || lane_fields[lane] != fields || lane_columns[lane] != file_field(file, F_COLUMNS))
      return 1'b0;
    for (int i = 0; i < fields; i++)
      if (!shadow_valid[lane][i] || shadow[lane][i] !== prog_list[start + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // the software procedure: stop, disable lanes, program them, enable them, then the strip
  task automatic setup_file(int file);
    bit lanes_ok = 1'b1;
    int mode = file_field(file, F_MODE);
    int reclen = file_field(file, F_RECLEN);
    if (hung) begin
      fail($sformatf("setup of file %0d skipped: the strip hung before", file));
      return;
    end
    for (int k = 0; k < LANES; k++)
      lanes_ok &= lane_matches(k, file);
    if (lanes_ok && strip_run && strip_mode == mode && (mode == 1 || strip_reclen == reclen))
      return;
    if (strip_run)
      stop_strip("stop before setup");
    if (!lanes_ok) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_enabled[k]) begin
          queue_write(k + 1, L_CONTROL, 0, "clear ENABLE");
          lane_enabled[k] = 1'b0;
        end
      end
      send_queue();
      for (int k = 0; k < LANES; k++)
        wait_lane_idle(k, "lane idle before programming");
      for (int k = 0; k < LANES; k++)
        program_lane(k, file);
      for (int k = 0; k < LANES; k++) begin
        queue_write(k + 1, L_CONTROL, 1, "set ENABLE");
        lane_enabled[k] = 1'b1;
      end
      send_queue();
    end
    if (strip_mode != mode) begin
      reg_write(0, R_CONTROL, mode << 1, ST_DONE, "MODE");
      strip_mode = mode;
    end
    if (mode == 0 && strip_reclen != reclen) begin
      reg_write(0, R_RECLEN, reclen, ST_DONE, "RECLEN");
      strip_reclen = reclen;
    end
    write_run(1'b1, mode);
  endtask

  task automatic expect_file(int file);
    words_left += file_field(file, F_WORDS);
    expect_records += file_field(file, F_RECORDS);
    ready_percent = file_field(file, F_READY);
    if (rotation_known) begin
      enqueue_file(file);
    end else if (file_field(file, F_BATCHES) > 0) begin
      pending_file = file;
    end
    if (file_field(file, F_TABLE) != -1 && rebuild_on) begin
      rebuild_file = file;
      rebuild_base = file_field(file, F_TABLE);
      rebuild_columns = file_field(file, F_COLUMNS);
      rebuild_records = file_field(file, F_RECORDS);
      rebuild_first_seq = longint'(file_field(file, F_FIRST_SEQ)) & 64'hFFFF_FFFF;
      rebuild_seen = new[rebuild_records * rebuild_columns];
      rebuild_count = 0;
    end
  endtask

  task automatic wait_file(int file, string what);
    longint start = cycle;
    last_progress = cycle;
    while ((in_active || words_left > 0) && cycle - last_progress < 20000)
      @(posedge core_clk);
    if (in_active || words_left > 0)
      hung = 1'b1;
    if (in_active) begin
      fail($sformatf("%s: file %0d input stalled after %0d of %0d beats", what, file, in_beats_taken,
                     in_beats_total));
      input_abort();
    end
    if (words_left != 0 || pending_file >= 0) begin
      fail($sformatf("%s: file %0d still owes %0d words", what, file, words_left));
      for (int k = 0; k < SLOTS; k++)
        if (slot_queue[k].size() > 0)
          $display("  slot %0d owes %0d words", k, slot_queue[k].size());
      clear_expectations();
    end
    $display("file %0d: %0d beats, %0d words, cycles %0d to %0d", file, in_beats_taken,
             file_field(file, F_WORDS), start, last_progress);
    if (in_bytes_taken != longint'(file_field(file, F_BYTES)))
      fail($sformatf("%s: file %0d took %0d bytes, expected %0d", what, file, in_bytes_taken,
                     file_field(file, F_BYTES)));
    if (rebuild_on && rebuild_file == file) begin
      if (rebuild_count != rebuild_records * rebuild_columns)
        fail($sformatf("rebuild: file %0d gave %0d of %0d values", file, rebuild_count,
                       rebuild_records * rebuild_columns));
      for (int k = 0; k < SLOTS; k++)
        if (chunk_open[k])
          fail($sformatf("rebuild: slot %0d ends inside a chunk", k));
      rebuild_file = -1;
    end
    // framer errors are set when the last beat has passed, well before any answer can return
    repeat (20) @(posedge core_clk);
  endtask

  // lanes: 0 none, 1 every lane, 2 only the lanes that should hold errors
  task automatic check_registers(int file, string what, int lanes = 1);
    int strip_errors = file_field(file, F_STRIP_ERRORS);
    queue_expect(0, R_ERRORS, strip_errors, 32'h7, {what, ": strip ERRORS"});
    if (strip_errors != 0) begin
      queue_write(0, R_ERRORS, strip_errors, {what, ": clear strip ERRORS"});
      queue_expect(0, R_ERRORS, 0, 32'h7, {what, ": strip ERRORS after clearing"});
    end
    queue_expect(0, R_RECORDS, expect_records[31:0], '1, {what, ": strip RECORDS"});
    for (int k = 0; k < LANES && lanes != 0; k++) begin
      if (lanes == 2 && expect_lane_errors[k] == 0)
        continue;
      queue_expect(k + 1, L_ERRORS, expect_lane_errors[k], 32'h3F, $sformatf("%s: lane %0d ERRORS", what, k));
      if (expect_lane_errors[k] != 0) begin
        queue_write(k + 1, L_ERRORS, expect_lane_errors[k], {what, ": clear lane ERRORS"});
        expect_lane_errors[k] = 0;
      end
      if (lanes == 1)
        queue_expect(k + 1, L_RECORDS, expect_lane_records[k], '1, $sformatf("%s: lane %0d RECORDS", what, k));
    end
    send_queue();
  endtask

  // RUN falls inside a file: the input holds at the pause, so that the framer stops at a known
  // record, and then offers beats again while the framer finishes the record in progress
  task automatic stop_in_file(int part, string what);
    int pause = file_field(part, F_PAUSE);
    int limit = file_field(part, F_STOP_BEATS);
    longint start = cycle;
    while (in_active && in_beats_taken < pause && cycle - start < 100000)
      @(posedge core_clk);
    if (in_beats_taken != pause) begin
      fail($sformatf("%s: input stalled at beat %0d before the pause at %0d", what, in_beats_taken, pause));
      hung = 1'b1;
      return;
    end
    repeat (100) @(posedge core_clk);
    stop_limit = limit;
    reg_write(0, R_CONTROL, strip_mode << 1, ST_DONE, {what, ": clear RUN inside a file"});
    strip_run = 1'b0;
    repeat (8) @(posedge core_clk);
    in_pause_at = -1;
    start = cycle;
    while (in_beats_taken < limit && cycle - start < 2000)
      @(posedge core_clk);
    if (in_beats_taken < limit)
      fail($sformatf("%s: framer stopped after beat %0d, inside the record that ends in beat %0d", what,
                     in_beats_taken, limit));
    run_clear_cycle = cycle + 8;
    wait_strip_idle({what, ": stop inside a file"});
    last_progress = cycle;
    while (words_left > 0 && cycle - last_progress < 20000)
      @(posedge core_clk);
    if (words_left != 0) begin
      fail($sformatf("%s: %0d words of the records before the stop are missing", what, words_left));
      clear_expectations();
      hung = 1'b1;
    end
    $display("stop in file %0d: %0d beats taken, paused at %0d, %0d records framed (cycle %0d)", part,
             in_beats_taken, pause, expect_records, cycle);
    if (in_bytes_taken - (in_beats_taken > limit ? last_beat_bytes : 0) != longint'(file_field(part, F_BYTES)))
      fail($sformatf("%s: %0d bytes taken up to the record's end at the stop, expected %0d", what,
                     in_bytes_taken - (in_beats_taken > limit ? last_beat_bytes : 0), file_field(part, F_BYTES)));
    reg_expect(0, R_RECORDS, expect_records[31:0], '1, {what, ": strip RECORDS at the stop"});
    reg_expect(0, R_CONTROL, strip_mode << 1, 32'h3, {what, ": CONTROL at the stop"});
    if ((file_field(part, F_FLAGS) & FLAG_DISABLE) != 0) begin
      // the framer hands its credits back, so every disabled lane goes idle
      for (int k = 0; k < LANES; k++) begin
        queue_write(k + 1, L_CONTROL, 0, {what, ": clear ENABLE while stopped"});
        lane_enabled[k] = 1'b0;
      end
      send_queue();
      for (int k = 0; k < LANES; k++)
        wait_lane_idle(k, {what, ": lane idle while stopped"});
      for (int k = 0; k < LANES; k++) begin
        queue_write(k + 1, L_CONTROL, 1, {what, ": set ENABLE again"});
        lane_enabled[k] = 1'b1;
      end
      send_queue();
    end
    rotation_known = 1'b0;
  endtask

  task automatic run_file(int file, string what, int lanes = 1);
    int part = file;
    setup_file(file);
    expect_file(file);
    input_start(file);
    while (file_field(part, F_PAUSE) != -1 && !hung) begin
      stop_in_file(part, what);
      part++;
      expect_file(part);
      stop_limit = -1;
      in_pause_at = file_field(part, F_PAUSE);
      write_run(1'b1, strip_mode);
    end
    wait_file(part, what);
    check_registers(part, $sformatf("%s file %0d", what, file), lanes);
  endtask

  function automatic int last_part(int file);
    int part = file;
    while (file_field(part, F_PAUSE) != -1)
      part++;
    return part;
  endfunction

  // resets

  real reset_hold;

  task automatic pulse_reset(bit core, bit ring, real offset = 0.37);
    #(offset);
    if (core)
      core_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    if (core) begin
      input_abort();
      forget_core_state();
    end
    ring_mark = ring_completed;
    #(reset_hold);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // makes the count of completed transfers since the last reset odd or even
  task automatic ring_parity(int parity);
    if ((ring_completed - ring_mark) % 2 != parity)
      reg_expect(0, R_LANES, LANES, '1, "parity read");
  endtask

  task automatic check_reset_values(string what, bit every_lane = 1'b1);
    queue_expect(0, R_CONTROL, 0, 32'h3, {what, ": strip CONTROL"});
    queue_expect(0, R_STATUS, 1, 32'h1, {what, ": strip STATUS"});
    queue_expect(0, R_ERRORS, 0, 32'h7, {what, ": strip ERRORS"});
    queue_expect(0, R_RECORDS, 0, '1, {what, ": strip RECORDS"});
    queue_expect(0, R_LANES, LANES, '1, {what, ": strip LANES"});
    for (int k = 0; k < LANES; k++) begin
      if (!every_lane && k != 0 && k != LANES - 1) begin
        queue_expect(k + 1, L_STATUS, 1, 32'h3, $sformatf("%s: lane %0d STATUS", what, k));
        continue;
      end
      queue_expect(k + 1, L_CONTROL, 0, 32'h1, $sformatf("%s: lane %0d CONTROL", what, k));
      queue_expect(k + 1, L_FIELDS, 0, 32'hFF, $sformatf("%s: lane %0d FIELDS", what, k));
      queue_expect(k + 1, L_COLUMNS, 0, 32'hFFF, $sformatf("%s: lane %0d COLUMNS", what, k));
      queue_expect(k + 1, L_STATUS, 1, 32'h3, $sformatf("%s: lane %0d STATUS", what, k));
      queue_expect(k + 1, L_ERRORS, 0, 32'h3F, $sformatf("%s: lane %0d ERRORS", what, k));
      queue_expect(k + 1, L_RECORDS, 0, '1, $sformatf("%s: lane %0d RECORDS", what, k));
      queue_expect(k + 1, L_LANE_ID, k, 32'h7, $sformatf("%s: lane %0d LANE_ID", what, k));
    end
    send_queue();
  endtask

  // the program store keeps its contents over a core reset
  task automatic check_program_kept(string what);
    for (int k = 0; k < LANES; k += 3)
      for (int i = 0; i < 128; i += 37)
        if (shadow_valid[k][i]) begin
          queue_expect(k + 1, 2 * i, shadow[k][i][31:0], '1, $sformatf("%s: lane %0d descriptor %0d low", what, k, i));
          queue_expect(k + 1, 2 * i + 1, shadow[k][i][63:32], '1, $sformatf("%s: lane %0d descriptor %0d high", what, k, i));
        end
    send_queue();
  endtask

  // the first of two files in a row with the same set-up whose strip errors share a bit
  function automatic int replay_pair();
    for (int f = 0; f + 1 < int'(head[0]); f++) begin
      int next = f + 1;
      bit same = file_field(next, F_MODE) == file_field(f, F_MODE)
                 && file_field(next, F_PROG) == file_field(f, F_PROG)
                 && file_field(next, F_FIELDS) == file_field(f, F_FIELDS)
                 && file_field(next, F_COLUMNS) == file_field(f, F_COLUMNS)
                 && (file_field(f, F_MODE) == 1 || file_field(next, F_RECLEN) == file_field(f, F_RECLEN));
      bit whole = file_field(f, F_PAUSE) == -1 && file_field(next, F_PAUSE) == -1
                  && file_field(f, F_FLAGS) == 0 && file_field(next, F_FLAGS) == 0;
      if (same && whole && (file_field(f, F_STRIP_ERRORS) & file_field(next, F_STRIP_ERRORS)) != 0)
        return f;
    end
    return -1;
  endfunction

  // A ring reset alone must not run the core's last request again. That request clears strip
  // ERRORS, which the next file sets again, and it is made an odd transfer since the reset,
  // because after an even count the crossing's core side is in its reset state anyway, and the
  // test would pass whether or not the ring reset reached it.
  task automatic ring_reset_replay(int file, int lanes);
    int cleared = file_field(file - 1, F_STRIP_ERRORS);
    int completed;
    int transfers;
    string what;

    ring_parity(0);
    reg_write(0, R_ERRORS, cleared, ST_DONE, "ring replay: clear strip ERRORS again");
    completed = ring_completed;

    // the file needs no set-up, so no transfer follows the clear
    setup_file(file);
    expect_file(file);
    input_start(file);
    wait_file(file, "ring replay");
    transfers = ring_completed - ring_mark;
    if (ring_completed != completed || tx_message.size() != 0)
      fail($sformatf("ring replay: %0d transfers completed and %0d queued after the ERRORS clear",
                     ring_completed - completed, tx_message.size()));
    if (transfers % 2 != 1)
      fail($sformatf("ring replay: the ring reset follows %0d transfers since the last reset, an even count",
                     transfers));
    what = $sformatf("ring reset alone after %0d transfers, the last a clear of strip ERRORS %0d",
                     transfers, cleared);
    $display("%s; file %0d set strip ERRORS %0d", what, file, file_field(file, F_STRIP_ERRORS));

    pulse_reset(1'b0, 1'b1);
    repeat (8) @(posedge ring_clk);
    reg_expect(0, R_ERRORS, file_field(file, F_STRIP_ERRORS), 32'h7, {what, ": strip ERRORS"});
    check_registers(file, $sformatf("%s file %0d", test_name, file), lanes);
  endtask

  // tests

  task automatic test_files(int first = 0);
    int files = int'(head[0]);
    int replay = test_name == "errors" ? replay_pair() : -1;
    if (test_name == "errors" && replay < 0) begin
      if (cases_given)
        $display("ring replay not run: no two files in a row of %s share their set-up and a strip error",
                 case_dir);
      else
        fail("ring replay: no two files in a row share their set-up and a strip error");
    end

    // lane registers are sticky, so most tests read them once at the end
    for (int f = first; f < files; f++) begin
      int lanes = last_part(f) == files - 1 ? 1 : test_name == "errors" ? 2 : 0;
      if (hung) begin
        fail($sformatf("files %0d to %0d skipped: the strip hung on an earlier file", f, files - 1));
        break;
      end
      if ((file_field(f, F_FLAGS) & FLAG_CONTINUES) != 0)
        continue;
      if (replay >= 0 && f == replay + 1)
        ring_reset_replay(f, lanes);
      else
        run_file(f, test_name, lanes);
    end
  endtask

  task automatic test_workload();
    real figure;
    int beats;
    setup_file(0);
    expect_file(0);
    input_start(0);
    beats = in_beats_total;
    figure_beat_start = beats / 4;
    figure_beat_end = beats * 7 / 8;
    wait_file(0, "workload");
    if (figure_cycle_end > figure_cycle_start) begin
      figure = 64.0 * (figure_beat_end - figure_beat_start) / real'(figure_cycle_end - figure_cycle_start);
      $display("FIGURE bytes_per_cycle %0.2f", figure);
      $display("steady-state window: beats %0d to %0d of %0d, %0d cycles", figure_beat_start,
               figure_beat_end, beats, figure_cycle_end - figure_cycle_start);
    end else begin
      fail("workload: no steady-state window measured");
    end
    check_registers(0, "workload");
  endtask

  task automatic test_ring();
    logic [31:0] data;
    int tags [8];
    int status;
    int busy_before;
    int passed_before;
    logic [63:0] message;
    // ZONED, 2 bytes at offset 0, scale 12
    logic [31:0] scaled_field = 32'h0308_C000;

    check_reset_values("ring reset values");

    // unknown addresses and units
    reg_read(0, 'h000, data, ST_NONE, "strip address 0x000");
    reg_read(0, 'h0FF, data, ST_NONE, "strip address 0x0FF");
    reg_read(0, 'h106, data, ST_NONE, "strip address 0x106");
    reg_read(0, 'h3FF, data, ST_NONE, "strip address 0x3FF");
    reg_write(0, 'h106, 32'h1, ST_NONE, "strip write 0x106");
    reg_write(0, 'h080, 32'h1, ST_NONE, "strip write 0x080");
    reg_read(3, 'h107, data, ST_NONE, "lane address 0x107");
    reg_read(LANES, 'h3FF, data, ST_NONE, "lane address 0x3FF");
    reg_write(5, 'h200, 32'h1, ST_NONE, "lane write 0x200");
    reg_read(LANES + 1, R_CONTROL, data, ST_NONE, "unit past the last lane");
    reg_write(LANES + 1, L_CONTROL, 32'h1, ST_NONE, "unit past the last lane");
    reg_write(15, 'h100, 32'h1, ST_NONE, "unit 15");

    // refusals while idle
    reg_write(1, L_CONTROL, 1, ST_ERROR, "ENABLE with FIELDS 0");
    reg_write(1, L_FIELDS, 129, ST_DONE, "FIELDS 129");
    reg_write(1, L_COLUMNS, 5, ST_DONE, "COLUMNS 5");
    reg_write(1, L_CONTROL, 1, ST_ERROR, "ENABLE with FIELDS 129");
    reg_expect(1, L_FIELDS, 129, 32'hFF, "FIELDS kept");
    reg_write(1, L_FIELDS, 4, ST_DONE, "FIELDS 4");
    reg_write(1, L_COLUMNS, 0, ST_DONE, "COLUMNS 0");
    reg_write(1, L_CONTROL, 1, ST_ERROR, "ENABLE with COLUMNS 0");
    reg_access(1'b0, 1, L_CONTROL, 32'hFFFF_FFFF, ST_DONE, data, "CONTROL read with data bits set");
    if (data[0] !== 1'b0)
      fail($sformatf("lane 0 CONTROL reads %h while disabled", data));
    reg_expect(1, L_STATUS, 1, 32'h3, "lane 0 still disabled");
    reg_write(0, R_CONTROL, 1, ST_ERROR, "RUN with RECLEN 0");
    reg_write(0, R_RECLEN, 15, ST_DONE, "RECLEN 15");
    reg_write(0, R_CONTROL, 1, ST_ERROR, "RUN with RECLEN 15");
    reg_write(0, R_RECLEN, 8193, ST_DONE, "RECLEN 8193");
    reg_write(0, R_CONTROL, 1, ST_ERROR, "RUN with RECLEN 8193");
    reg_expect(0, R_CONTROL, 0, 32'h3, "CONTROL after refused RUN");
    reg_write(0, R_STATUS, 0, ST_ERROR, "write STATUS");
    reg_write(0, R_RECORDS, 5, ST_ERROR, "write RECORDS");
    reg_write(0, R_LANES, 3, ST_ERROR, "write LANES");
    reg_expect(0, R_LANES, LANES, '1, "LANES unchanged");
    reg_write(4, L_STATUS, 0, ST_ERROR, "write lane STATUS");
    reg_write(4, L_RECORDS, 7, ST_ERROR, "write lane RECORDS");
    reg_write(4, L_LANE_ID, 7, ST_ERROR, "write lane LANE_ID");
    reg_expect(4, L_LANE_ID, 3, 32'h7, "LANE_ID unchanged");

    // an even PROGRAM write is held until the odd one
    reg_write(3, 10, 32'h1111_2222, ST_DONE, "descriptor 5 low");
    reg_write(3, 11, 32'h0000_0033, ST_DONE, "descriptor 5 high");
    reg_expect(3, 10, 32'h1111_2222, '1, "descriptor 5 low stored");
    reg_write(3, 10, 32'h4444_5555, ST_DONE, "descriptor 5 low again");
    reg_expect(3, 10, 32'h1111_2222, '1, "descriptor 5 low held");
    reg_write(3, 11, 32'h0000_0066, ST_DONE, "descriptor 5 high again");
    reg_expect(3, 10, 32'h4444_5555, '1, "descriptor 5 low new");
    reg_expect(3, 11, 32'h0000_0066, '1, "descriptor 5 high new");
    shadow[2][5] = 64'h0000_0066_4444_5555;
    shadow_valid[2][5] = 1'b1;
    reg_write(1, L_FIELDS, 0, ST_DONE, "FIELDS back to 0");
    lane_fields[0] = 0;
    reg_write(1, L_COLUMNS, 0, ST_DONE, "COLUMNS back to 0");

    // first file runs; an enabled lane's credits wait at the framer
    ready_force = 0;
    setup_file(0);
    for (int k = 0; k < LANES; k++)
      reg_expect(k + 1, L_STATUS, 2, 32'h3, $sformatf("lane %0d enabled, credits at the framer", k));

    // back-to-back requests: all but one come back busy and are retried
    busy_before = busy_seen;
    for (int i = 0; i < 6; i++)
      ring_post(1'b0, i == 0 ? 0 : i, i == 0 ? R_LANES : L_LANE_ID, 0, tags[i]);
    for (int i = 0; i < 6; i++) begin
      ring_wait(tags[i], status, data);
      if (status != ST_DONE || data !== (i == 0 ? LANES : i - 1))
        fail($sformatf("back-to-back read %0d: status %0d data %h", i, status, data));
    end
    if (busy_seen == busy_before)
      fail("back-to-back requests: no busy answer seen");
    $display("back-to-back: %0d busy answers retried", busy_seen - busy_before);

    // pass-through traffic, some of it while a request waits for an idle slot
    passed_before = passed_seen;
    for (int hop = 1; hop < 16; hop++)
      ring_raw(ring_message(0, hop[0], hop, hop, hop % 9, 0, hop, 'h100 + hop, {$urandom}));
    ring_post(1'b0, LANES - 1, L_LANE_ID, 0, tags[0]);
    for (int i = 0; i < 14; i++) begin
      message = {$urandom, $urandom};
      message[63:62] = 2'(1 + i % 3);
      ring_raw(message);
    end
    ring_wait(tags[0], status, data);
    if (status != ST_DONE || data[2:0] !== 3'(LANES - 2))
      fail($sformatf("read behind pass-through traffic: status %0d data %h", status, data));
    repeat (4) @(posedge ring_clk);
    if (passed_seen - passed_before != 29)
      fail($sformatf("pass-through: %0d of 29 messages passed", passed_seen - passed_before));

    // refusals while running, with records held in the strip
    expect_file(0);
    input_start(0);
    ready_force = -1;
    ready_percent = 100;
    wait (in_beats_taken > 200);
    ready_force = 0;
    repeat (200) @(posedge core_clk);
    reg_write(0, R_CONTROL, 3, ST_ERROR, "MODE change while running");
    reg_write(0, R_RECLEN, 96, ST_ERROR, "RECLEN while running");
    reg_expect(0, R_RECLEN, file_field(0, F_RECLEN), 32'h3FFF, "RECLEN unchanged");
    reg_write(0, R_CONTROL, 1, ST_DONE, "RUN again while running");
    reg_expect(0, R_STATUS, 0, 32'h1, "STATUS busy while running");
    reg_write(2, 0, 32'h0, ST_ERROR, "PROGRAM write while enabled");
    reg_read(2, 1, data, ST_ERROR, "PROGRAM read while enabled");
    reg_write(2, L_FIELDS, 3, ST_ERROR, "FIELDS while enabled");
    reg_write(2, L_COLUMNS, 3, ST_ERROR, "COLUMNS while enabled");
    reg_expect(2, L_FIELDS, file_field(0, F_FIELDS), 32'hFF, "FIELDS unchanged");
    reg_expect(2, L_STATUS, 2, 32'h3, "lane 1 busy");
    reg_access(1'b0, 2, L_CONTROL, 32'h0, ST_DONE, data, "CONTROL read with data 0");
    if (data[0] !== 1'b1)
      fail($sformatf("lane 1 CONTROL reads %h while enabled", data));
    ready_force = -1;
    wait (!in_active);

    // stop with records in flight, drain, reprogram and run the second file
    ready_force = 0;
    write_run(1'b0, 0);
    reg_expect(0, R_STATUS, 0, 32'h1, "STATUS with records in flight");
    if (words_left == 0)
      fail("stop: no words were left in flight");
    $display("stop with %0d words in flight", words_left);
    ready_force = -1;
    wait_strip_idle("drain");
    rotation_known = 1'b0;
    wait_file(0, "ring drain");
    check_registers(0, "ring file 0", 0);
    run_file(1, "ring second program");
    test_files(2);

    // A descriptor read back from a quiet lane passes through the walker and the converter as
    // an idle token. Its scale of 12 fails the converter's check, which must not reach ERRORS.
    stop_strip("stop before the read-back");
    for (int k = 0; k < LANES; k++) begin
      queue_write(k + 1, L_CONTROL, 0, "clear ENABLE before the read-back");
      lane_enabled[k] = 1'b0;
    end
    send_queue();
    for (int k = 0; k < LANES; k++)
      wait_lane_idle(k, "lane idle before the read-back");
    for (int k = 0; k < LANES; k++) begin
      queue_write(k + 1, 254, scaled_field, "scaled descriptor low");
      queue_write(k + 1, 255, 0, "scaled descriptor high");
      queue_expect(k + 1, 254, scaled_field, '1, "scaled descriptor read back");
      shadow[k][127] = {32'd0, scaled_field};
      shadow_valid[k][127] = 1'b1;
    end
    send_queue();
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < LANES; k++)
      queue_expect(k + 1, L_ERRORS, 0, 32'h3F, $sformatf("lane %0d ERRORS after the read-back", k));
    send_queue();
  endtask

  task automatic core_reset_round(int file, int parity, bit ring_too, string what);
    int tag;
    int first_tag;
    int status;
    logic [31:0] data;

    setup_file(file);
    expect_file(file);
    input_start(file);
    wait (in_beats_taken > in_beats_total * 2 / 5);
    ring_parity(parity);
    $display("%s: reset after %0d completed ring transfers, %0d words seen", what,
             ring_completed - ring_mark, words_seen);

    // a lane read in flight as the reset starts
    ring_post(1'b0, LANES, L_LANE_ID, 0, tag);
    repeat (15 + $urandom % 40) @(posedge core_clk);
    pulse_reset(1'b1, ring_too);

    // accesses in the first cycle after the reset
    ring_post(1'b0, 0, R_LANES, 0, first_tag);
    input_start(file + 1);
    ring_wait(tag, status, data);
    if (ring_too) begin
      if (status >= 0 && (status != ST_DONE || data[2:0] !== 3'(LANES - 1)))
        fail($sformatf("%s: read in flight answered with status %0d data %h", what, status, data));
    end else if (!(status == ST_ERROR || (status == ST_DONE && data[2:0] === 3'(LANES - 1)))) begin
      fail($sformatf("%s: read in flight answered with status %0d data %h", what, status, data));
    end
    ring_wait(first_tag, status, data, 60);
    if (ring_too) begin
      if (status != -1)
        fail($sformatf("%s: request in the first ring cycle after the resets answered (status %0d)", what, status));
    end else if (status != ST_ERROR) begin
      fail($sformatf("%s: request in the first ring cycle after the core reset: status %0d, expected 1",
                     what, status));
    end
    repeat (50) @(posedge ring_clk);
    check_reset_values({what, ": after reset"}, parity == 1);
    check_program_kept(what);
    if (rec_tvalid !== 1'b1)
      fail($sformatf("%s: bench lost its first beat", what));
    expect_file(file + 1);
    setup_file(file + 1);
    wait_file(file + 1, what);
    check_registers(file + 1, what);
  endtask

  task automatic test_reset_core(bit ring_too);
    core_reset_round(0, 1, ring_too, ring_too ? "both resets, odd" : "core reset, odd");
    core_reset_round(2, 0, ring_too, ring_too ? "both resets, even" : "core reset, even");
  endtask

  task automatic test_reset_ring();
    int tag;
    int first_tag;
    int status;
    logic [31:0] data;
    int overlapped = 0;
    setup_file(0);
    expect_file(0);
    input_start(0);
    ring_mark = ring_completed;
    for (int round = 0; round < 4; round++) begin
      ring_parity(1 - round % 2);
      if (in_active)
        overlapped++;
      ring_post(1'b0, 1 + round, L_LANE_ID, 0, tag);
      repeat ($urandom % 80) @(posedge core_clk);
      pulse_reset(1'b0, 1'b1, 0.29 + 0.1 * round);
      ring_post(1'b0, 0, R_LANES, 0, first_tag);
      ring_wait(tag, status, data);
      if (status >= 0 && (status != ST_DONE || data[2:0] !== round[2:0]))
        fail($sformatf("ring reset %0d: read in flight answered with status %0d data %h", round, status, data));
      ring_wait(first_tag, status, data, 60);
      if (status != -1)
        fail($sformatf("ring reset %0d: request in the first cycle after the reset answered", round));
      repeat (20) @(posedge ring_clk);
      reg_expect(0, R_LANES, LANES, '1, "after ring reset");
      reg_expect(LANES, L_LANE_ID, LANES - 1, 32'h7, "after ring reset");
      reg_expect(0, R_CONTROL, 1, 32'h3, "RUN survives a ring reset");
    end
    $display("%0d of 4 ring resets overlapped record input", overlapped);
    wait_file(0, "ring resets");
    check_registers(0, "ring resets");
  endtask

  // a reset at each core cycle of one ring transfer
  task automatic test_sweep();
    int tag;
    int status;
    logic [31:0] data;
    longint start;
    int latency [2];
    int step = 1;
    logic [31:0] known [LANES + 1];
    if (!$value$plusargs("sweep_step=%d", step))
      step = 1;

    for (int kind = 0; kind < 2; kind++) begin
      @(posedge ring_clk);
      start = cycle;
      ring_post(1'b1, kind == 0 ? 0 : LANES, kind == 0 ? R_RECLEN : L_COLUMNS, 100, tag);
      ring_wait(tag, status, data);
      latency[kind] = int'(cycle - start);
    end
    $display("ring write latency: strip %0d, lane %0d %0d core cycles", latency[0], LANES - 1, latency[1]);
    for (int u = 0; u <= LANES; u++)
      known[u] = 0;
    known[0] = 100;
    known[LANES] = 100;

    for (int mode = 0; mode < 3; mode++) begin
      bit core = mode != 1;
      bit ring = mode != 0;
      int points = 0;
      int answered = 0;
      // core resets sweep every core cycle, ring resets every third one at a moving phase
      for (int offset = 0; offset <= latency[1] + 15; offset += ring ? 3 * step : step) begin
        int kind = offset % 2;
        int unit = kind == 0 ? 0 : 1 + offset % LANES;
        int address = kind == 0 ? R_RECLEN : L_COLUMNS;
        logic [31:0] value = 16 + offset;
        logic [31:0] old_value = known[unit];
        ring_parity((offset / 2) % 2);
        @(posedge ring_clk);
        ring_post(1'b1, unit, address, value, tag);
        @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        pulse_reset(core, ring, 0.13 + 0.011 * (offset % 50));
        ring_wait(tag, status, data);
        points++;
        if (status >= 0) begin
          answered++;
          if (!core && status != ST_DONE)
            fail($sformatf("sweep %0d offset %0d: status %0d without a core reset", mode, offset, status));
          if (core && status != ST_DONE && status != ST_ERROR)
            fail($sformatf("sweep %0d offset %0d: status %0d", mode, offset, status));
        end else if (!ring) begin
          fail($sformatf("sweep %0d offset %0d: request lost by a core reset", mode, offset));
        end
        repeat (8) @(posedge ring_clk);
        if (core) begin
          reg_expect(unit, address, 0, 32'h3FFF, $sformatf("sweep %0d offset %0d: register reset", mode, offset));
          for (int u = 0; u <= LANES; u++)
            known[u] = 0;
        end else begin
          reg_read(unit, address, data, ST_DONE, "sweep read after");
          if (status == ST_DONE ? data !== value : (data !== value && data !== old_value))
            fail($sformatf("sweep %0d offset %0d: register reads %h, wrote %h over %h (status %0d)", mode,
                           offset, data, value, old_value, status));
          known[unit] = data;
        end
        if (offset % 4 == 0) begin
          reg_write(unit, address, 40 + offset, ST_DONE, "sweep write after");
          reg_expect(unit, address, 40 + offset, 32'h3FFF, "sweep read back");
          known[unit] = 40 + offset;
        end
      end
      $display("sweep %s: %0d points, %0d answered", mode == 0 ? "core" : mode == 1 ? "ring" : "both",
               points, answered);
    end
  endtask

  // file flags of the framing run
  localparam int FLAG_HOLD = 4;
  localparam int FLAG_END_STOP = 8;
  localparam int FLAG_PROMPT = 16;
  localparam int FLAG_RESET = 32;
  localparam int FLAG_FOLLOWS = 64;

  // The lanes drain at a word a cycle each, so twice the longest queue and 2,000 cycles for the
  // reads, release batches, walks and the records still to be dealt bound a drain. Before the
  // first word after a stop the rotation is not known, and all the words owed count.
  function automatic int drain_bound();
    int longest = 0;
    for (int k = 0; k < SLOTS; k++)
      if (slot_queue[k].size() > longest)
        longest = slot_queue[k].size();
    return 2000 + 2 * (pending_file >= 0 ? words_left : longest);
  endfunction

  // every record taken before the stop out by STATUS.IDLE
  task automatic drain_to_idle(longint deadline, string what);
    logic [31:0] status;
    int reads = 0;
    longint start = cycle;
    do begin
      reg_read(0, R_STATUS, status, ST_DONE, what);
      reads++;
    end while (!status[0] && cycle < deadline);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.IDLE reads 0 in %0d reads over %0d cycles after RUN fell, with %0d words owed and %0d beats taken",
                     what, reads, cycle - start, words_left, in_beats_taken));
      hung = 1'b1;
    end else if (words_left != 0 || pending_file >= 0) begin
      fail($sformatf("%s: STATUS.IDLE reads 1 while %0d words of the records taken before RUN fell are owed",
                     what, words_left));
    end
    for (int k = 0; k < SLOTS; k++)
      if (slot_queue[k].size() > 0)
        $display("  slot %0d owes %0d words", k, slot_queue[k].size());
    $display("%s: IDLE %0d after %0d reads, %0d cycles, %0d words owed (cycle %0d)", what, status[0], reads,
             cycle - start, words_left, cycle);
  endtask

  // The input pauses at the part's end and RUN falls, 200 cycles later or at once. While RUN is
  // low the framer takes the beats that finish the record in progress and at most one more.
  task automatic stop_and_drain(int part, string what);
    int pause = file_field(part, F_PAUSE);
    int limit = file_field(part, F_STOP_BEATS);
    longint start = cycle;
    longint deadline;
    while (in_active && in_beats_taken < pause && cycle - start < 100000)
      @(posedge core_clk);
    if (in_beats_taken != pause) begin
      fail($sformatf("%s: input stalled at beat %0d before the pause at %0d", what, in_beats_taken, pause));
      hung = 1'b1;
      return;
    end
    stop_cycle = cycle;
    if ((file_field(part, F_FLAGS) & FLAG_PROMPT) == 0)
      repeat (200) @(posedge core_clk);
    deadline = cycle + drain_bound();
    stop_limit = limit;
    reg_write(0, R_CONTROL, strip_mode << 1, ST_DONE, {what, ": clear RUN"});
    strip_run = 1'b0;
    if (limit > pause) begin
      repeat (8) @(posedge core_clk);
      in_pause_at = -1;
      while (in_beats_taken < limit && cycle < deadline)
        @(posedge core_clk);
      if (in_beats_taken < limit)
        fail($sformatf("%s: %0d beats taken after RUN fell at beat %0d, and the record in progress ends in beat %0d",
                       what, in_beats_taken - pause, pause, limit));
      run_clear_cycle = cycle + 8;
    end else begin
      run_clear_cycle = cycle + 64;
    end
    drain_to_idle(deadline, what);

    // host goes on once idle
    if (in_pause_at >= 0) begin
      in_pause_at = -1;
      repeat (200) @(posedge core_clk);
    end
    $display("%s: stop at beat %0d, %0d beats taken, %0d records framed (cycle %0d)", what, pause,
             in_beats_taken, expect_records, cycle);
    if (in_bytes_taken - (in_beats_taken > limit ? last_beat_bytes : 0) != longint'(file_field(part, F_BYTES)))
      fail($sformatf("%s: %0d bytes taken up to the record's end at the stop, expected %0d", what,
                     in_bytes_taken - (in_beats_taken > limit ? last_beat_bytes : 0), file_field(part, F_BYTES)));
    reg_expect(0, R_RECORDS, expect_records[31:0], '1, {what, ": strip RECORDS at the stop"});
    rotation_known = 1'b0;
  endtask

  // The input pauses at the part's end with RUN set, after batches that the next record cannot
  // join. The side bus carries a 512-byte batch in 16 cycles, the walker takes a field a cycle,
  // the pipeline after it 6 cycles and the column writer a word a cycle, so 200 cycles and twice
  // the part's fields and words bound the time until its last word is out.
  task automatic hold_in_file(int part, string what);
    int pause = file_field(part, F_PAUSE);
    int bound = 200 + 2 * (file_field(part, F_WORDS) + file_field(part, F_RECORDS) * file_field(part, F_FIELDS));
    longint start = cycle;
    while (in_active && in_beats_taken < pause && cycle - start < 100000)
      @(posedge core_clk);
    if (in_beats_taken != pause) begin
      fail($sformatf("%s: input stalled at beat %0d before the pause at %0d", what, in_beats_taken, pause));
      hung = 1'b1;
      return;
    end
    start = cycle;
    while (words_left > 0 && cycle - start < bound)
      @(posedge core_clk);
    if (words_left > 0)
      fail($sformatf("%s: %0d of the %0d words of the batches complete in the first %0d beats are owed %0d cycles after the input paused",
                     what, words_left, file_field(part, F_WORDS), pause, cycle - start));
    $display("%s: %0d words owed %0d cycles after the input paused at beat %0d (bound %0d)", what, words_left,
             cycle - start, pause, bound);
    in_pause_at = -1;
  endtask

  // stop right after the last beat
  task automatic stop_after_file(int file, string what);
    longint start = cycle;
    longint deadline;
    while (in_active && cycle - start < 200000)
      @(posedge core_clk);
    if (in_active) begin
      fail($sformatf("%s: file %0d input stalled after %0d of %0d beats", what, file, in_beats_taken,
                     in_beats_total));
      input_abort();
      hung = 1'b1;
      return;
    end
    deadline = cycle + drain_bound();
    write_run(1'b0, strip_mode);

    // once RUN is low the next file's first beat may be taken
    if (file + 1 < int'(head[0]) && (file_field(file + 1, F_FLAGS) & FLAG_FOLLOWS) != 0) begin
      input_start(file + 1);
      stop_limit = 0;
    end
    drain_to_idle(deadline, what);
    if (stop_limit == 0)
      $display("%s: %0d beats of file %0d taken while stopped", what, in_beats_taken, file + 1);
    rotation_known = 1'b0;
  endtask

  task automatic run_framing_file(int file, string what);
    int part = file;
    // expectations first, since a file that follows has its input offered already
    expect_file(file);
    stop_limit = -1;
    setup_file(file);
    if ((file_field(file, F_FLAGS) & FLAG_FOLLOWS) == 0)
      input_start(file);
    while (file_field(part, F_PAUSE) != -1) begin
      if ((file_field(part, F_FLAGS) & FLAG_HOLD) != 0)
        hold_in_file(part, what);
      else
        stop_and_drain(part, what);
      if (hung)
        return;
      part++;
      expect_file(part);
      stop_limit = -1;
      in_pause_at = file_field(part, F_PAUSE);
      if (!strip_run)
        write_run(1'b1, strip_mode);
    end
    if ((file_field(part, F_FLAGS) & FLAG_END_STOP) != 0)
      stop_after_file(part, what);
    else
      wait_file(part, what);
    check_registers(part, what);
  endtask

  // files that start with a core reset run apart from the ones before, so that each group's
  // misses are counted on their own
  task automatic test_framing();
    int files = int'(head[0]);
    int group = 0;
    int group_errors = 0;
    for (int f = 0; f < files; f++) begin
      if ((file_field(f, F_FLAGS) & FLAG_CONTINUES) != 0)
        continue;
      if ((file_field(f, F_FLAGS) & FLAG_RESET) != 0) begin
        $display("files %0d to %0d: %0d failures", group, f - 1, errors - group_errors);
        group = f;
        group_errors = errors;
        pulse_reset(1'b1, 1'b0);
        repeat (50) @(posedge ring_clk);
        hung = 1'b0;
        in_pause_at = -1;
        stop_limit = -1;
        run_clear_cycle = -1;
      end
      run_framing_file(f, $sformatf("framing file %0d", f));
    end
    $display("files %0d to %0d: %0d failures", group, files - 1, errors - group_errors);
  endtask

  // main

  // Each test runs in a process of its own, because the simulator inlines every task into its
  // caller and one process holding all of them takes many minutes to compile.
  bit test_go = 1'b0;
  bit test_done = 1'b0;
  int test_number = -1;

  function automatic int test_kind();
    if (test_name == "workload")
      return 0;
    if (test_name == "rdw" || test_name == "occurs" || test_name == "decimal" || test_name == "errors"
        || test_name == "backpressure" || test_name == "order")
      return 1;
    if (test_name == "ring")
      return 2;
    if (test_name == "reset_core" || test_name == "reset_both")
      return 3;
    if (test_name == "reset_ring")
      return 4;
    if (test_name == "sweep")
      return 5;
    if (test_name == "framing")
      return 6;
    return -1;
  endfunction

  initial begin
    wait (test_go && test_number == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_go && test_number == 1);
    test_files();
    test_done = 1'b1;
  end

  initial begin
    wait (test_go && test_number == 2);
    test_ring();
    test_done = 1'b1;
  end

  initial begin
    wait (test_go && test_number == 3);
    test_reset_core(test_name == "reset_both");
    test_done = 1'b1;
  end

  initial begin
    wait (test_go && test_number == 4);
    test_reset_ring();
    test_done = 1'b1;
  end

  initial begin
    wait (test_go && test_number == 5);
    test_sweep();
    test_done = 1'b1;
  end

  // the framing run starts with the reset sweep, which needs no case data, so that the bench keeps
  // to sign-off's twelve runs
  initial begin
    wait (test_go && test_number == 6);
    test_sweep();
    test_framing();
    test_done = 1'b1;
  end

  initial begin
    real watchdog_us;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 128; i++)
        shadow_valid[k][i] = 1'b0;
    for (int t = 0; t < 16; t++)
      rq_state[t] = Q_FREE;
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    sent_tag[0] = -1;
    sent_tag[1] = -1;
    for (int k = 0; k < SLOTS; k++) begin
      chunk_open[k] = 1'b0;
      slot_words[k] = 0;
      expect_chunk_records[k] = 1;
    end
    forget_core_state();
    make_rotation();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 2000.0;
    if (test_name == "reset_both")
      case_dir = "tests/cases/reset_core";
    else
      case_dir = {"tests/cases/", test_name};
    if ($value$plusargs("cases=%s", case_dir)) begin
      $display("case data from %s", case_dir);
      cases_given = 1'b1;
    end
    $readmemh({case_dir, "/head.hex"}, head);
    $readmemh({case_dir, "/prog.hex"}, prog_list);
    $readmemh({case_dir, "/pool.hex"}, pool);
    $readmemh({case_dir, "/beats.hex"}, beat_list);
    $readmemh({case_dir, "/batches.hex"}, batch_list);
    $readmemh({case_dir, "/words.hex"}, word_list);
    $readmemh({case_dir, "/table.hex"}, table_list);
    if ($isunknown(head[0])) begin
      $display("BENCH FAIL %s: no case data in %s", test_name, case_dir);
      $finish;
    end
    if (int'(head[7]) != LANES) begin
      $display("BENCH FAIL %s: case data in %s is for %0d lanes, the bench for %0d", test_name, case_dir,
               int'(head[7]), LANES);
      $finish;
    end
    if (int'(head[1]) > POOL_MAX || int'(head[2]) > BEAT_MAX || int'(head[3]) > BATCH_MAX
        || int'(head[4]) > WORD_MAX || int'(head[5]) > TABLE_MAX || int'(head[6]) > PROG_MAX) begin
      $display("BENCH FAIL %s: case data exceeds the bench memories", test_name);
      $finish;
    end
    reset_hold = 40.0 > 40.0 * period_ns ? 40.0 : 40.0 * period_ns;
    rebuild_on = test_name == "order";

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    // power-on reset of both domains
    // the resets fall just after time 0, so that the synchronizers' asynchronous clears see an edge
    #1ps;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_hold);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    test_number = test_kind();
    if (test_number < 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_go = 1'b1;
    wait (test_done);

    repeat (50) @(posedge core_clk);
    if (words_left != 0 || pending_file >= 0)
      fail($sformatf("%0d words still expected at the end", words_left));
    for (int k = 0; k < SLOTS; k++)
      if (slot_queue[k].size() != 0)
        fail($sformatf("slot %0d still expects %0d words", k, slot_queue[k].size()));
    $display("%s: %0d words checked, %0d ring transfers, %0d busy, %0d passed, %0d empty beats, %0d core cycles",
             test_name, words_seen, ring_completed, busy_seen, passed_seen, empty_beats, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

endmodule

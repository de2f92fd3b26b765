`timescale 1ns / 1ps

module crs_column_writer_tb;

  import crs_pkg::*;

  localparam int WATCHDOG_CYCLES = 300000;
  localparam int PIPELINE = 7;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam int STYLE_IN_ORDER = 0;
  localparam int STYLE_SHUFFLED = 1;
  localparam int STYLE_SINGLE = 2;
  localparam int STYLE_SPARSE = 3;

  typedef struct packed {
    logic [63:0] value;
    logic        is_null;
    logic        error;
    logic [11:0] column;
    logic        write;
    logic        record_end;
  } token_t;

  typedef struct packed {
    logic [5:0]  records;
    logic [31:0] first_seq;
    logic        file_end;
    int          tokens;
  } batch_t;

  typedef struct packed {
    logic [63:0]            data;
    logic [LINK_USER_W-1:0] user;
  } word_t;

  logic                   core_clk = 1'b0;
  logic                   core_srst_n = 1'b0;
  logic                   enable = 1'b0;
  logic [11:0]            columns = 12'd0;
  logic                   batch_valid = 1'b0;
  logic [5:0]             batch_records = 6'd0;
  logic [31:0]            batch_first_seq = 32'd0;
  logic                   batch_file_end = 1'b0;
  token_t                 stage [PIPELINE];
  logic [PIPELINE-1:0]    stage_valid = '0;
  logic                   writer_room;
  logic                   writer_idle;
  logic                   link_valid;
  logic                   link_ready = 1'b0;
  logic [63:0]            link_data;
  logic [LINK_USER_W-1:0] link_user;

  always #0.5 core_clk = ~core_clk;

  crs_column_writer u_dut (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .columns          (columns),
    .batch_valid      (batch_valid),
    .batch_records    (batch_records),
    .batch_first_seq  (batch_first_seq),
    .batch_file_end   (batch_file_end),
    .token_valid      (stage_valid[PIPELINE-1]),
    .token_value      (stage[PIPELINE-1].value),
    .token_null       (stage[PIPELINE-1].is_null),
    .token_error      (stage[PIPELINE-1].error),
    .token_column     (stage[PIPELINE-1].column),
    .token_write      (stage[PIPELINE-1].write),
    .token_record_end (stage[PIPELINE-1].record_end),
    .writer_room      (writer_room),
    .writer_idle      (writer_idle),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_data        (link_data),
    .link_user        (link_user)
  );

  int     errors = 0;
  int     cycle = 0;
  token_t tokens [$];
  batch_t batches [$];
  word_t  expected [$];

  int     ready_mode = READY_ALWAYS;
  int     walker_gap_percent = 0;
  bit     walking = 1'b0;
  int     stalls = 0;
  int     words_seen = 0;
  int     first_word_cycle = -1;
  int     last_word_cycle = -1;
  bit     ready_history [2];

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // reference: the column values of one batch, then its words in chunk order

  task automatic add_batch(input int cols, input int records, input logic [31:0] seq,
                           input bit file_end, input int style);
    logic [63:0] value [];
    bit          is_null [];
    bit          error [];
    int          count;
    batch_t      batch;
    value = new[records * cols];
    is_null = new[records * cols];
    error = new[records * cols];
    foreach (is_null[i]) begin
      value[i] = 64'd0;
      is_null[i] = 1'b1;
      error[i] = 1'b0;
    end
    count = 0;

    for (int r = 0; r < records; r++) begin
      token_t record_tokens [$];
      token_t t;
      int     picks;
      int     column;
      case (style)
        STYLE_IN_ORDER: picks = cols;
        STYLE_SHUFFLED: picks = 1 + $urandom_range(2 * cols);
        STYLE_SINGLE: picks = 1;
        default: picks = 1 + $urandom_range(cols / 3);
      endcase
      column = 0;
      for (int k = 0; k < picks; k++) begin
        case (style)
          STYLE_IN_ORDER: column = k;
          STYLE_SHUFFLED: column = $urandom_range(cols + 3);
          STYLE_SINGLE: column = $urandom_range(cols - 1);
          default: begin
            // increasing columns with gaps and repeats, so a record may leave parts empty
            column = column + $urandom_range(4);
            if (column >= cols) begin
              break;
            end
          end
        endcase
        t.column = 12'(column);
        t.write = column < cols;
        t.is_null = ($urandom_range(99) < 10);
        t.error = ($urandom_range(99) < 5);
        t.value = t.is_null ? 64'd0 : {$urandom, $urandom};
        t.record_end = 1'b0;
        record_tokens.push_back(t);
      end
      if (record_tokens.size() == 0) begin
        t.column = 12'(cols);
        t.write = 1'b0;
        t.is_null = 1'b1;
        t.error = 1'b0;
        t.value = 64'd0;
        t.record_end = 1'b0;
        record_tokens.push_back(t);
      end
      record_tokens[record_tokens.size() - 1].record_end = 1'b1;
      foreach (record_tokens[k]) begin
        int place;
        t = record_tokens[k];
        place = r * cols + {20'd0, t.column};
        if (t.write) begin
          value[place] = t.value;
          is_null[place] = t.is_null;
          error[place] = t.error;
        end
        tokens.push_back(t);
        count++;
      end
    end

    batch.records = 6'(records);
    batch.first_seq = seq;
    batch.file_end = file_end;
    batch.tokens = count;
    batches.push_back(batch);

    if (cols <= 256) begin
      int rows;
      int chunks;
      int base;
      int start;
      rows = 256 / cols;
      chunks = (records + rows - 1) / rows;
      base = records / chunks;
      start = 0;
      for (int j = 0; j < chunks; j++) begin
        int size;
        size = base + ((j < records % chunks) ? 1 : 0);
        for (int c = 0; c < cols; c++) begin
          for (int r = 0; r < size; r++) begin
            add_word(value[(start + r) * cols + c], is_null[(start + r) * cols + c],
                     error[(start + r) * cols + c], (c == 0) && (r == 0),
                     (c == cols - 1) && (r == size - 1), file_end && (j == chunks - 1),
                     seq + 32'(start), size, 0, cols);
          end
        end
        start += size;
      end
    end else begin
      int parts;
      int base;
      parts = (cols + 255) / 256;
      base = cols / parts;
      for (int r = 0; r < records; r++) begin
        int first;
        first = 0;
        for (int p = 0; p < parts; p++) begin
          int width;
          width = base + ((p < cols % parts) ? 1 : 0);
          for (int c = first; c < first + width; c++) begin
            add_word(value[r * cols + c], is_null[r * cols + c], error[r * cols + c],
                     c == first, c == first + width - 1,
                     file_end && (p == parts - 1) && (r == records - 1),
                     seq + 32'(r), 1, first, width);
          end
          first += width;
        end
      end
    end
  endtask

  task automatic add_word(input logic [63:0] value, input bit is_null, input bit error,
                          input bit first, input bit last, input bit end_of_file,
                          input logic [31:0] seq, input int records, input int first_col,
                          input int cols);
    word_t w;
    w.data = is_null ? 64'd0 : value;
    w.user = '0;
    w.user[USER_NULL] = is_null;
    w.user[USER_ERROR] = error;
    w.user[USER_CHUNK_FIRST] = first;
    w.user[USER_CHUNK_LAST] = last;
    w.user[USER_FILE_END] = last && end_of_file;
    w.user[USER_RECORDS-1:USER_SEQ] = seq;
    w.user[USER_FIRST_COL-1:USER_RECORDS] = 9'(records);
    w.user[USER_COLS-1:USER_FIRST_COL] = 12'(first_col);
    w.user[LINK_USER_W-1:USER_COLS] = 9'(cols);
    expected.push_back(w);
  endtask

  // walker model: batch pulse together with the previous batch's last token, tokens only
  // with writer_room, then the fixed pipeline to the writer input

  int     batch_index = 0;
  int     token_left = 0;
  bit     pulse_next = 1'b1;

  always @(posedge core_clk) begin
    token_t t;
    bit     issue;
    cycle <= cycle + 1;
    batch_valid <= 1'b0;
    issue = 1'b0;
    if (walking) begin
      if (pulse_next && (batches.size() > 0)) begin
        batch_valid <= 1'b1;
        batch_records <= batches[0].records;
        batch_first_seq <= batches[0].first_seq;
        batch_file_end <= batches[0].file_end;
        token_left = batches[0].tokens;
        void'(batches.pop_front());
        pulse_next = 1'b0;
      end else if (token_left > 0) begin
        if (!writer_room) begin
          stalls <= stalls + 1;
        end else if ($urandom_range(99) >= walker_gap_percent) begin
          issue = 1'b1;
          t = tokens.pop_front();
          token_left--;
          if ((token_left == 0) && (batches.size() > 0)) begin
            batch_valid <= 1'b1;
            batch_records <= batches[0].records;
            batch_first_seq <= batches[0].first_seq;
            batch_file_end <= batches[0].file_end;
            token_left = batches[0].tokens;
            void'(batches.pop_front());
          end
        end
      end
    end
    stage[0] <= t;
    stage_valid[0] <= issue;
    for (int i = 1; i < PIPELINE; i++) begin
      stage[i] <= stage[i - 1];
      stage_valid[i] <= stage_valid[i - 1];
    end
  end

  // link side: back-pressure patterns, the permission rule and the word check

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: link_ready <= 1'b1;
      READY_TOGGLE: link_ready <= !link_ready;
      READY_RANDOM: link_ready <= $urandom_range(99) < 60;
      default: link_ready <= (cycle % 97) < 40;
    endcase
    ready_history[1] <= ready_history[0];
    ready_history[0] <= link_ready;
  end

  always @(posedge core_clk) begin
    if (core_srst_n && link_valid) begin
      word_t w;
      if (!ready_history[1]) begin
        fail("link_valid without link_ready two cycles before");
      end
      if (expected.size() == 0) begin
        fail("unexpected link word");
      end else begin
        w = expected.pop_front();
        if (link_data !== w.data) begin
          fail($sformatf("word %0d data %h expected %h", words_seen, link_data, w.data));
        end
        if (link_user[4:0] !== w.user[4:0]) begin
          fail($sformatf("word %0d flags %b expected %b", words_seen, link_user[4:0], w.user[4:0]));
        end
        if (w.user[USER_CHUNK_FIRST] && (link_user[LINK_USER_W-1:USER_SEQ] !== w.user[LINK_USER_W-1:USER_SEQ])) begin
          fail($sformatf("word %0d chunk header %h expected %h", words_seen,
                         link_user[LINK_USER_W-1:USER_SEQ], w.user[LINK_USER_W-1:USER_SEQ]));
        end
      end
      words_seen <= words_seen + 1;
      if (first_word_cycle < 0) begin
        first_word_cycle <= cycle;
      end
      last_word_cycle <= cycle;
    end
  end

  task automatic configure(input int cols);
    @(negedge core_clk);
    enable = 1'b0;
    repeat (4) @(negedge core_clk);
    columns = 12'(cols);
    @(negedge core_clk);
    enable = 1'b1;
    repeat (3) @(negedge core_clk);
    while (!writer_room) begin
      @(posedge core_clk);
    end
  endtask

  task automatic run(input string name, input int ready, input int gaps);
    int start;
    int total;
    total = expected.size();
    ready_mode = ready;
    walker_gap_percent = gaps;
    stalls = 0;
    words_seen = 0;
    first_word_cycle = -1;
    pulse_next = 1'b1;
    start = cycle;
    walking = 1'b1;
    while ((expected.size() > 0) || !writer_idle) begin
      @(posedge core_clk);
    end
    walking = 1'b0;
    if (tokens.size() != 0) begin
      fail($sformatf("%s: %0d tokens left", name, tokens.size()));
    end
    $display("%s: %0d words in %0d cycles, %0d walker stalls, words from cycle %0d to %0d",
             name, total, cycle - start, stalls, first_word_cycle, last_word_cycle);
  endtask

  initial begin
    int idle_wait;
    repeat (10) @(negedge core_clk);
    core_srst_n = 1'b1;

    // workload shape: one record of 37 fields per batch, one token a cycle
    configure(37);
    for (int b = 0; b < 60; b++) begin
      add_batch(37, 1, 32'hffff_ffe0 + 32'(b), (b % 20) == 19, STYLE_IN_ORDER);
    end
    run("C=37 one record per batch", READY_ALWAYS, 0);
    if (stalls != 0) begin
      fail($sformatf("C=37: %0d walker stalls, expected none", stalls));
    end
    if (last_word_cycle - first_word_cycle + 1 != 60 * 37) begin
      fail($sformatf("C=37: %0d cycles for %0d words, expected no gap",
                     last_word_cycle - first_word_cycle + 1, 60 * 37));
    end

    // equal chunks of 12 records, with the splits planned while the previous chunk fills
    configure(20);
    for (int b = 0; b < 8; b++) begin
      add_batch(20, 24, 32'(500 + 24 * b), 1'b0, STYLE_IN_ORDER);
    end
    run("C=20 24 records, no back-pressure", READY_ALWAYS, 0);
    if (stalls != 0) begin
      fail($sformatf("C=20: %0d walker stalls, expected none", stalls));
    end
    if (last_word_cycle - first_word_cycle + 1 != 8 * 24 * 20) begin
      fail($sformatf("C=20: %0d cycles for %0d words, expected no gap",
                     last_word_cycle - first_word_cycle + 1, 8 * 24 * 20));
    end

    for (int b = 0; b < 6; b++) begin
      add_batch(20, 25, 32'(1000 + 25 * b), b == 5, STYLE_SHUFFLED);
    end
    run("C=20 25 records, random ready", READY_RANDOM, 10);
    for (int b = 0; b < 3; b++) begin
      add_batch(20, 25, 32'(2000 + 25 * b), b == 2, STYLE_IN_ORDER);
    end
    run("C=20 25 records, ready toggling", READY_TOGGLE, 0);

    configure(1);
    for (int b = 0; b < 20; b++) begin
      add_batch(1, 1 + $urandom_range(31), 32'(5000 + 40 * b), (b % 7) == 6, STYLE_SINGLE);
    end
    add_batch(1, 1, 32'd6000, 1'b1, STYLE_SINGLE);
    add_batch(1, 1, 32'd6001, 1'b1, STYLE_SINGLE);
    run("C=1, ready toggling", READY_TOGGLE, 0);

    configure(300);
    for (int b = 0; b < 4; b++) begin
      add_batch(300, 1, 32'(7000 + b), b == 3, STYLE_SPARSE);
    end
    add_batch(300, 1, 32'd7010, 1'b0, STYLE_IN_ORDER);
    run("C=300 one record, ready toggling", READY_TOGGLE, 0);

    configure(512);
    add_batch(512, 1, 32'd8000, 1'b0, STYLE_IN_ORDER);
    add_batch(512, 2, 32'd8001, 1'b1, STYLE_SPARSE);
    add_batch(512, 1, 32'd8003, 1'b0, STYLE_SPARSE);
    run("C=512, ready in bursts", READY_BURSTS, 20);

    // edge sizes: one record per chunk at 256, the 32-record clamp at 8 and 9
    configure(256);
    add_batch(256, 3, 32'd9000, 1'b1, STYLE_SHUFFLED);
    run("C=256 3 records", READY_RANDOM, 0);
    configure(9);
    add_batch(9, 32, 32'd9100, 1'b0, STYLE_SHUFFLED);
    add_batch(9, 29, 32'd9132, 1'b1, STYLE_IN_ORDER);
    run("C=9 32 and 29 records", READY_RANDOM, 0);
    configure(4095);
    add_batch(4095, 1, 32'd9200, 1'b1, STYLE_SPARSE);
    run("C=4095 one record", READY_ALWAYS, 0);

    idle_wait = cycle;
    while (!writer_idle && (cycle - idle_wait < 100)) begin
      @(posedge core_clk);
    end
    if (!writer_idle) begin
      fail("writer not idle at the end");
    end

    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

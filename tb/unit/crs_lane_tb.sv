`timescale 1ns / 1ps

module crs_lane_tb;

  import crs_pkg::*;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam logic [2:0] LANE = 3'd2;
  localparam int RECORD_BYTES = 32;

  logic                   core_clk = 1'b0;
  logic                   core_srst_n = 1'b0;
  logic                   bus_valid = 1'b0;
  logic                   bus_ready;
  logic [255:0]           bus_data = '0;
  logic                   bus_first = 1'b0;
  logic                   bus_last = 1'b0;
  logic [5:0]             bus_bytes = '0;
  logic [67:0]            bus_info = '0;
  logic                   bus_credit;
  logic                   link_valid;
  logic                   link_ready = 1'b1;
  logic [63:0]            link_data;
  logic [LINK_USER_W-1:0] link_user;
  logic                   ring_in_valid = 1'b0;
  logic [63:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic [3:0]             scan_out;

  always #0.5 core_clk = ~core_clk;

  crs_lane u_dut (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .lane_id        (LANE),
    .bus_valid      (bus_valid),
    .bus_ready      (bus_ready),
    .bus_data       (bus_data),
    .bus_first      (bus_first),
    .bus_last       (bus_last),
    .bus_bytes      (bus_bytes),
    .bus_info       (bus_info),
    .bus_credit     (bus_credit),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .link_user      (link_user),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  int          errors = 0;
  int          cycle = 0;
  int          credits = 0;
  logic [63:0] ring_seen [$];
  logic [63:0] words_data [$];
  logic [66:0] words_user [$];
  int          first_word = -1;
  int          last_word = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (bus_credit) begin
      credits <= credits + 1;
    end
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
    if (link_valid) begin
      words_data.push_back(link_data);
      words_user.push_back(link_user);
      if (first_word < 0) begin
        first_word <= cycle;
      end
      last_word <= cycle;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ring access: one request, then wait for the message that comes back

  task automatic ring(input bit write, input logic [9:0] address, input logic [31:0] data,
                      input logic [2:0] status, output logic [31:0] read_data);
    logic [63:0] message;
    logic [63:0] answer;
    int          waited;
    message = '0;
    message[RING_KIND +: 2] = KIND_REQUEST;
    message[RING_WRITE] = write;
    message[RING_TAG +: 4] = 4'(address);
    message[RING_UNIT +: 4] = {1'b0, LANE} + 4'd1;
    message[RING_ADDRESS +: 10] = address;
    message[RING_DATA +: 32] = data;
    @(negedge core_clk);
    ring_in_valid = 1'b1;
    ring_in_data = message;
    @(negedge core_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while ((ring_seen.size() == 0) && (waited < 50)) begin
      @(negedge core_clk);
      waited++;
    end
    if (ring_seen.size() == 0) begin
      fail($sformatf("no answer to address %h", address));
      read_data = '0;
      return;
    end
    answer = ring_seen.pop_front();
    if ((answer[RING_KIND +: 2] != KIND_RESPONSE) || (answer[RING_WRITE] != write)
        || (answer[RING_TAG +: 4] != message[RING_TAG +: 4]) || (answer[RING_UNIT +: 4] != message[RING_UNIT +: 4])
        || (answer[RING_HOP +: 4] != 4'd0) || (answer[RING_ADDRESS +: 10] != address)) begin
      fail($sformatf("bad response %h to %h", answer, message));
    end
    if (answer[RING_STATUS +: 3] != status) begin
      fail($sformatf("address %h status %0d expected %0d", address, answer[RING_STATUS +: 3], status));
    end
    read_data = answer[RING_DATA +: 32];
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring(1'b1, address, data, STATUS_DONE, unused);
  endtask

  task automatic ring_check(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring(1'b0, address, 32'd0, STATUS_DONE, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h expected %h", address, value, expected));
    end
  endtask

  function automatic logic [63:0] field(input int position, input bit rule, input int length,
                                        input logic [2:0] kind, input int scale, input int column);
    logic [63:0] d;
    d = '0;
    d[DESC_POSITION +: 14] = 14'(position);
    d[DESC_RULE] = rule;
    d[DESC_LENGTH +: 4] = 4'(length - 1);
    d[DESC_KIND +: 3] = kind;
    d[DESC_SCALE +: 4] = 4'(scale);
    d[DESC_COLUMN +: 12] = 12'(column);
    return d;
  endfunction

  // one record: zoned 00rr, packed +12345, char ABCD, gap, binary -2, zoned with a bad digit
  function automatic logic [255:0] record(input int r);
    byte b [RECORD_BYTES];
    logic [255:0] beat;
    foreach (b[i]) begin
      b[i] = 8'h40;
    end
    b[0] = 8'hf0;
    b[1] = 8'hf0;
    b[2] = 8'hf0 | 8'(r / 10);
    b[3] = 8'hf0 | 8'(r % 10);
    b[4] = 8'h12;
    b[5] = 8'h34;
    b[6] = 8'h5c;
    b[7] = 8'hc1;
    b[8] = 8'hc2;
    b[9] = 8'hc3;
    b[10] = 8'hc4;
    b[12] = 8'hff;
    b[13] = 8'hfe;
    b[14] = 8'hf1;
    b[15] = 8'hfa;
    foreach (b[i]) begin
      beat[8 * i +: 8] = b[i];
    end
    return beat;
  endfunction

  task automatic send_batch(input int first, input int count, input logic [31:0] seq, input bit file_end);
    while (credits == 0) begin
      @(negedge core_clk);
    end
    credits--;
    for (int j = 0; j < count; j++) begin
      @(negedge core_clk);
      bus_valid = 1'b1;
      bus_data = record(first + j);
      bus_first = j == 0;
      bus_last = j == count - 1;
      bus_bytes = (j == count - 1) ? 6'd32 : 6'd0;
      bus_info = '0;
      bus_info[INFO_START_BYTE +: 5] = 5'd0;
      bus_info[INFO_FIRST_SEQ +: 32] = seq;
      bus_info[INFO_REC0_VALID] = 1'b1;
      bus_info[INFO_REC0_LENGTH +: 14] = 14'(RECORD_BYTES);
      bus_info[INFO_FILE_END] = file_end && (j == count - 1);
    end
    @(negedge core_clk);
    bus_valid = 1'b0;
    bus_first = 1'b0;
    bus_last = 1'b0;
  endtask

  // workload shape: 296-byte records of 37 eight-byte binary fields, one record a batch
  localparam int WORK_FIELDS = 37;
  localparam int WORK_BYTES = 8 * WORK_FIELDS;
  localparam int WORK_BATCHES = 40;

  function automatic logic [63:0] work_value(input int r, input int f);
    return {8'(r), 8'(f), 48'h1122_3344_5566};
  endfunction

  task automatic send_work(input int r);
    logic [8 * WORK_BYTES - 1:0] bytes;
    int                          beats;
    for (int f = 0; f < WORK_FIELDS; f++) begin
      for (int k = 0; k < 8; k++) begin
        bytes[8 * (8 * f + k) +: 8] = work_value(r, f)[8 * (7 - k) +: 8];
      end
    end
    beats = (WORK_BYTES + 31) / 32;
    while (credits == 0) begin
      @(negedge core_clk);
    end
    credits--;
    for (int j = 0; j < beats; j++) begin
      @(negedge core_clk);
      bus_valid = 1'b1;
      bus_data = '0;
      for (int k = 0; k < 32; k++) begin
        if (32 * j + k < WORK_BYTES) begin
          bus_data[8 * k +: 8] = bytes[8 * (32 * j + k) +: 8];
        end
      end
      bus_first = j == 0;
      bus_last = j == beats - 1;
      bus_bytes = (j == beats - 1) ? 6'(WORK_BYTES - 32 * (beats - 1)) : 6'd0;
      bus_info = '0;
      bus_info[INFO_FIRST_SEQ +: 32] = 32'(1000 + r);
      bus_info[INFO_REC0_VALID] = j == 0;
      bus_info[INFO_REC0_LENGTH +: 14] = 14'(WORK_BYTES);
    end
    @(negedge core_clk);
    bus_valid = 1'b0;
    bus_first = 1'b0;
    bus_last = 1'b0;
  endtask

  task automatic send_release();
    credits--;
    @(negedge core_clk);
    bus_valid = 1'b1;
    bus_first = 1'b1;
    bus_last = 1'b1;
    bus_bytes = 6'd0;
    bus_info = '0;
    @(negedge core_clk);
    bus_valid = 1'b0;
    bus_first = 1'b0;
    bus_last = 1'b0;
  endtask

  // expected chunk: five columns, records in order inside each column
  task automatic check_chunk(input int first, input int count, input logic [31:0] seq, input bit file_end);
    logic [63:0] value;
    logic        is_null;
    logic [66:0] user;
    for (int c = 0; c < 5; c++) begin
      for (int r = 0; r < count; r++) begin
        case (c)
          0: value = 64'(first + r);
          1: value = 64'd12345;
          2: value = 64'hc1c2_c3c4;
          3: value = 64'hffff_ffff_ffff_fffe;
          default: value = 64'd0;
        endcase
        is_null = c == 4;
        if (words_data.size() == 0) begin
          fail("missing link word");
          return;
        end
        if (words_data[0] !== value) begin
          fail($sformatf("column %0d record %0d value %h expected %h", c, first + r, words_data[0], value));
        end
        user = words_user[0];
        if ((user[USER_NULL] !== is_null) || (user[USER_ERROR] !== is_null)) begin
          fail($sformatf("column %0d record %0d flags %b", c, first + r, user[4:0]));
        end
        if (user[USER_CHUNK_FIRST] !== ((c == 0) && (r == 0))) begin
          fail($sformatf("column %0d record %0d chunk_first %b", c, first + r, user[USER_CHUNK_FIRST]));
        end
        if (user[USER_CHUNK_LAST] !== ((c == 4) && (r == count - 1))) begin
          fail($sformatf("column %0d record %0d chunk_last %b", c, first + r, user[USER_CHUNK_LAST]));
        end
        if (user[USER_FILE_END] !== (file_end && (c == 4) && (r == count - 1))) begin
          fail($sformatf("column %0d record %0d file_end %b", c, first + r, user[USER_FILE_END]));
        end
        if (user[USER_CHUNK_FIRST] && ((user[USER_SEQ +: 32] !== seq) || (user[USER_RECORDS +: 9] !== 9'(count))
            || (user[USER_FIRST_COL +: 12] !== 12'd0) || (user[USER_COLS +: 9] !== 9'd5))) begin
          fail($sformatf("chunk header %h", user[66:5]));
        end
        void'(words_data.pop_front());
        void'(words_user.pop_front());
      end
    end
  endtask

  initial begin
    logic [63:0] layout [5];
    logic [31:0] value;
    logic [63:0] other;
    int          waited;

    layout[0] = field(0, 1'b1, 4, FIELD_ZONED, 0, 0);
    layout[1] = field(0, 1'b0, 3, FIELD_PACKED, 0, 1);
    layout[2] = field(0, 1'b0, 4, FIELD_CHAR, 0, 2);
    layout[3] = field(1, 1'b0, 2, FIELD_SBIN, 0, 3);
    layout[4] = field(0, 1'b0, 2, FIELD_ZONED, 0, 4);

    repeat (40) @(negedge core_clk);
    core_srst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    ring_check(REG_LANE_STATUS, 32'd1);
    ring_check(REG_LANE_ID, {29'd0, LANE});
    // ENABLE with FIELDS and COLUMNS still 0 is refused
    ring(1'b1, REG_CONTROL, 32'd1, STATUS_ERROR, value);
    ring(1'b0, 10'h107, 32'd0, STATUS_NO_REGISTER, value);
    ring(1'b1, REG_LANE_RECORDS, 32'd5, STATUS_ERROR, value);

    for (int i = 0; i < 5; i++) begin
      ring_write(10'(2 * i), layout[i][31:0]);
      ring_write(10'(2 * i + 1), layout[i][63:32]);
    end
    ring_check(10'd6, layout[3][31:0]);
    ring_check(10'd7, layout[3][63:32]);
    ring_write(REG_FIELDS, 32'd5);
    ring_write(REG_COLUMNS, 32'd5);
    ring_write(REG_CONTROL, 32'd1);
    // enabled, and not idle while the returned credits are unused
    repeat (4) @(negedge core_clk);
    ring_check(REG_LANE_STATUS, 32'd2);
    // programming is refused while enabled
    ring(1'b1, REG_FIELDS, 32'd4, STATUS_ERROR, value);
    ring(1'b1, 10'd0, 32'd0, STATUS_ERROR, value);

    // a message for the next lane passes unchanged
    other = '0;
    other[RING_UNIT +: 4] = {1'b0, LANE} + 4'd2;
    other[RING_ADDRESS +: 10] = REG_LANE_STATUS;
    @(negedge core_clk);
    ring_in_valid = 1'b1;
    ring_in_data = other;
    @(negedge core_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge core_clk);
    if ((ring_seen.size() != 1) || (ring_seen[0] !== other)) begin
      fail("passing message changed or lost");
    end
    ring_seen.delete();

    send_batch(1, 3, 32'd100, 1'b0);
    send_batch(4, 1, 32'd103, 1'b1);

    waited = 0;
    while ((words_data.size() < 20) && (waited < 2000)) begin
      @(negedge core_clk);
      waited++;
    end
    check_chunk(1, 3, 32'd100, 1'b0);
    check_chunk(4, 1, 32'd103, 1'b1);
    if (words_data.size() != 0) begin
      fail($sformatf("%0d extra link words", words_data.size()));
    end

    repeat (20) @(negedge core_clk);
    ring_check(REG_LANE_RECORDS, 32'd4);
    ring_check(REG_LANE_ERRORS, 32'h2);
    ring_write(REG_LANE_ERRORS, 32'h2);
    ring_check(REG_LANE_ERRORS, 32'h0);

    // hand the credits back as release batches with ENABLE low, so the lane goes idle
    ring_write(REG_CONTROL, 32'd0);
    while (credits > 0) begin
      send_release();
    end
    repeat (20) @(negedge core_clk);
    ring_check(REG_LANE_STATUS, 32'd1);

    // workload rate: one field a cycle, so the link words of all records leave without a gap
    for (int f = 0; f < WORK_FIELDS; f++) begin
      logic [63:0] d;
      d = field(0, 1'b0, 8, FIELD_SBIN, 0, f);
      ring_write(10'(2 * f), d[31:0]);
      ring_write(10'(2 * f + 1), d[63:32]);
    end
    ring_write(REG_FIELDS, WORK_FIELDS);
    ring_write(REG_COLUMNS, WORK_FIELDS);
    ring_write(REG_CONTROL, 32'd1);
    first_word = -1;
    fork
      begin
        for (int r = 0; r < WORK_BATCHES; r++) begin
          send_work(r);
        end
      end
    join_none
    waited = 0;
    while ((words_data.size() < WORK_BATCHES * WORK_FIELDS) && (waited < 10000)) begin
      @(negedge core_clk);
      waited++;
    end
    for (int r = 0; r < WORK_BATCHES; r++) begin
      for (int f = 0; f < WORK_FIELDS; f++) begin
        if (words_data.size() == 0) begin
          fail("missing workload word");
          break;
        end
        if ((words_data[0] !== work_value(r, f)) || (words_user[0][USER_CHUNK_FIRST] !== (f == 0))
            || (words_user[0][USER_CHUNK_LAST] !== (f == WORK_FIELDS - 1))) begin
          fail($sformatf("workload record %0d field %0d: %h %b", r, f, words_data[0], words_user[0][4:0]));
        end
        void'(words_data.pop_front());
        void'(words_user.pop_front());
      end
    end
    $display("workload: %0d words from cycle %0d to %0d", WORK_BATCHES * WORK_FIELDS, first_word, last_word);
    if (last_word - first_word + 1 != WORK_BATCHES * WORK_FIELDS) begin
      fail($sformatf("workload took %0d cycles for %0d words", last_word - first_word + 1,
                     WORK_BATCHES * WORK_FIELDS));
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

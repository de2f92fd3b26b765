`timescale 1ns / 10ps

module crs_walker_tb;

  import crs_pkg::*;

  localparam int MAX_RECORDS = 512;
  localparam int MAX_BYTES = 1024;
  localparam int MAX_BATCHES = 128;
  localparam int WATCHDOG_CYCLES = 40000;

  // odo counts of the group records: 0, 1, max and above max of each group; 200 is a negative SBIN
  localparam int COUNTS_A [6] = '{0, 1, 4, 6, 2, 3};
  localparam int COUNTS_B [6] = '{1, 3, 0, 200, 100, 0};
  localparam int SIZES [6] = '{70, 50, 66, 58, 80, 61};

  // lane ERRORS bits the walker reports
  localparam int BOUNDS = 1;
  localparam int ODO = 2;
  localparam int PROGRAM = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   length;
    logic [2:0]   kind;
    logic [3:0]   scale;
    logic         is_null;
    logic         error;
    logic [15:0]  tag;
    logic         marker;
  } token_t;

  typedef struct packed {
    logic [5:0]  records;
    logic [31:0] first_seq;
    logic        file_end;
  } batch_t;

  logic core_clk = 1'b0;
  logic core_srst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // lane inputs
  logic         enable = 1'b0;
  logic [7:0]   fields = 8'd0;
  logic [11:0]  columns = 12'd0;
  logic         bus_valid = 1'b0;
  logic [255:0] bus_data = '0;
  logic         bus_first = 1'b0;
  logic         bus_last = 1'b0;
  logic [5:0]   bus_bytes = 6'd0;
  logic [67:0]  bus_info = '0;
  logic         ring_access = 1'b0;
  logic         ring_write = 1'b0;
  logic [6:0]   ring_index = 7'd0;
  logic [63:0]  ring_write_data = '0;
  logic         writer_room = 1'b1;

  // unit outputs
  logic         bus_ready;
  logic         bus_credit;
  logic [63:0]  ring_read_data;
  logic         batch_valid;
  logic [5:0]   batch_records;
  logic [31:0]  batch_first_seq;
  logic         batch_file_end;
  logic         record_done;
  logic         walker_idle;
  logic         record_buffer_idle;
  logic         error_bounds;
  logic         error_odo;
  logic         error_program;

  logic         record_valid;
  logic         record_take;
  logic         record_half;
  logic [12:0]  record_start;
  logic [13:0]  record_length;
  logic         record_batch_first;
  logic         record_batch_last;
  logic [5:0]   record_batch_records;
  logic [31:0]  record_batch_first_seq;
  logic         record_batch_file_end;
  logic         walk_read;
  logic [6:0]   walk_index;
  logic [63:0]  walk_descriptor;
  logic         field_valid;
  logic         field_half;
  logic         field_read;
  logic [7:0]   field_even_line;
  logic [7:0]   field_odd_line;
  logic         field_half_done;
  logic         field_odd_first;
  logic [3:0]   field_offset;
  logic [3:0]   field_last;
  logic [2:0]   field_kind;
  logic [3:0]   field_scale;
  logic         field_null;
  logic         field_error;
  logic [15:0]  field_tag;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic         extract_valid;
  logic [127:0] extract_data;
  logic [4:0]   extract_length;
  logic [2:0]   extract_kind;
  logic [3:0]   extract_scale;
  logic         extract_null;
  logic         extract_error;
  logic [15:0]  extract_tag;
  logic         convert_valid;
  logic [63:0]  convert_value;
  logic         convert_null;
  logic         convert_error;
  logic [3:0]   convert_fault;
  logic [15:0]  convert_tag;

  crs_record_buffer u_buffer (
    .core_clk               (core_clk),
    .core_srst_n            (core_srst_n),
    .enable                 (enable),
    .bus_valid              (bus_valid),
    .bus_ready              (bus_ready),
    .bus_data               (bus_data),
    .bus_first              (bus_first),
    .bus_last               (bus_last),
    .bus_bytes              (bus_bytes),
    .bus_info               (bus_info),
    .bus_credit             (bus_credit),
    .record_valid           (record_valid),
    .record_take            (record_take),
    .record_half            (record_half),
    .record_start           (record_start),
    .record_length          (record_length),
    .record_batch_first     (record_batch_first),
    .record_batch_last      (record_batch_last),
    .record_batch_records   (record_batch_records),
    .record_batch_first_seq (record_batch_first_seq),
    .record_batch_file_end  (record_batch_file_end),
    .read_enable            (field_read),
    .read_half              (field_half),
    .read_even_line         (field_even_line),
    .read_odd_line          (field_odd_line),
    .read_done              (field_half_done),
    .read_even_data         (even_data),
    .read_odd_data          (odd_data),
    .record_buffer_idle     (record_buffer_idle)
  );

  crs_program_store u_store (
    .core_clk        (core_clk),
    .walk_read       (walk_read),
    .walk_index      (walk_index),
    .walk_descriptor (walk_descriptor),
    .ring_access     (ring_access),
    .ring_write      (ring_write),
    .ring_index      (ring_index),
    .ring_write_data (ring_write_data),
    .ring_read_data  (ring_read_data)
  );

  crs_field_walker u_walker (
    .core_clk               (core_clk),
    .core_srst_n            (core_srst_n),
    .fields                 (fields),
    .columns                (columns),
    .record_valid           (record_valid),
    .record_take            (record_take),
    .record_half            (record_half),
    .record_start           (record_start),
    .record_length          (record_length),
    .record_batch_first     (record_batch_first),
    .record_batch_last      (record_batch_last),
    .record_batch_records   (record_batch_records),
    .record_batch_first_seq (record_batch_first_seq),
    .record_batch_file_end  (record_batch_file_end),
    .walk_read              (walk_read),
    .walk_index             (walk_index),
    .walk_descriptor        (walk_descriptor),
    .field_valid            (field_valid),
    .field_half             (field_half),
    .field_read             (field_read),
    .field_even_line        (field_even_line),
    .field_odd_line         (field_odd_line),
    .field_half_done        (field_half_done),
    .field_odd_first        (field_odd_first),
    .field_offset           (field_offset),
    .field_last             (field_last),
    .field_kind             (field_kind),
    .field_scale            (field_scale),
    .field_null             (field_null),
    .field_error            (field_error),
    .field_tag              (field_tag),
    .count_valid            (convert_valid),
    .count_value            (convert_value),
    .count_null             (convert_null),
    .count_tag              (convert_tag[15]),
    .writer_room            (writer_room),
    .batch_valid            (batch_valid),
    .batch_records          (batch_records),
    .batch_first_seq        (batch_first_seq),
    .batch_file_end         (batch_file_end),
    .record_done            (record_done),
    .walker_idle            (walker_idle),
    .error_bounds           (error_bounds),
    .error_odo              (error_odo),
    .error_program          (error_program)
  );

  crs_extractor u_extractor (
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .field_valid     (field_valid),
    .field_odd_first (field_odd_first),
    .field_offset    (field_offset),
    .field_last      (field_last),
    .field_kind      (field_kind),
    .field_scale     (field_scale),
    .field_null      (field_null),
    .field_error     (field_error),
    .field_tag       (field_tag),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .out_valid       (extract_valid),
    .out_data        (extract_data),
    .out_length      (extract_length),
    .out_kind        (extract_kind),
    .out_scale       (extract_scale),
    .out_null        (extract_null),
    .out_error       (extract_error),
    .out_tag         (extract_tag)
  );

  crs_decimal_converter u_converter (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .in_valid    (extract_valid),
    .in_data     (extract_data),
    .in_length   (extract_length),
    .in_kind     (extract_kind),
    .in_scale    (extract_scale),
    .in_null     (extract_null),
    .in_error    (extract_error),
    .in_tag      (extract_tag),
    .out_valid   (convert_valid),
    .out_value   (convert_value),
    .out_null    (convert_null),
    .out_error   (convert_error),
    .out_fault   (convert_fault),
    .out_tag     (convert_tag)
  );

  // test data
  logic [7:0]  record_bytes [MAX_RECORDS][MAX_BYTES];
  int          record_size [MAX_RECORDS];
  int          records_made = 0;
  logic [63:0] program_words [128];
  int          program_fields;
  int          program_columns;
  int          batch_first_record [MAX_BATCHES];
  int          batch_count [MAX_BATCHES];
  int          batch_start_byte [MAX_BATCHES];
  logic [31:0] batch_seq [MAX_BATCHES];
  logic        batch_end_of_file [MAX_BATCHES];
  int          batches_made = 0;
  logic [31:0] next_seq = 32'd0;

  // reference results
  token_t      expected [$];
  batch_t      expected_batches [$];
  longint      counts [int];
  int          expected_errors = 0;

  function automatic logic [63:0] field_word(input int kind, input int length, input int position, input int rule,
                                             input int column, input int scale = 0, input int count = 0);
    return 64'(position) | 64'(rule) << DESC_RULE | 64'(length - 1) << DESC_LENGTH | 64'(kind) << DESC_KIND
           | 64'(scale) << DESC_SCALE | 64'(count) << DESC_COUNT | 64'(column) << DESC_COLUMN;
  endfunction

  function automatic logic [63:0] group_word(input int element_length, input int occurs, input int width,
                                             input int odo = 0, input int depending_on = 0, input int stride = 0);
    return 64'(element_length) | 64'(odo) << DESC_ODO | 64'(FIELD_GROUP) << DESC_KIND | 64'(occurs) << DESC_OCCURS
           | 64'(width) << DESC_WIDTH | 64'(depending_on) << DESC_DEPENDING_ON | 64'(stride) << DESC_COLUMN_STRIDE;
  endfunction

  function automatic int new_record(input int size);
    int index;
    index = records_made;
    records_made++;
    if (index >= MAX_RECORDS) begin
      $display("record table full");
      $display("BENCH FAIL");
      $finish;
    end
    record_size[index] = size;
    for (int position = 0; position < size; position++) begin
      record_bytes[index][position] = 8'($urandom);
    end
    return index;
  endfunction

  function automatic bit field_fault(input int kind, input int length, input int scale);
    case (kind)
      0, 3, 4: return length > 8 || scale != 0;
      1: return 1'b0;
      2: return length > 10;
      default: return 1'b1;
    endcase
  endfunction

  // value of a count field, with a failed check or a negative value as 0
  function automatic longint count_of(input int record, input int offset, input int length, input int kind);
    longint value;
    value = 0;
    if (kind == 1) begin
      for (int position = 0; position < length; position++) begin
        logic [7:0] digit;
        digit = record_bytes[record][offset + position];
        if (digit[3:0] > 9 || (position < length - 1 && digit[7:4] != 4'hf) || (position == length - 1 && digit[7:4] < 4'ha)) begin
          return 0;
        end
        value = value * 10 + longint'(digit[3:0]);
      end
      if (record_bytes[record][offset + length - 1][7:4] inside {4'hb, 4'hd}) begin
        return 0;
      end
      return value;
    end
    for (int position = 0; position < length; position++) begin
      value = (value << 8) | longint'(record_bytes[record][offset + position]);
    end
    if (kind == 3 && record_bytes[record][offset][7]) begin
      return 0;
    end
    if (value < 0) begin
      return 0;
    end
    return value;
  endfunction

  function automatic void push_token(input logic [127:0] data, input int length, input int kind, input int scale,
                                     input bit is_null, input bit error, input int column, input bit count,
                                     input bit marker);
    token_t token;
    bit write;
    write = !marker && column < program_columns;
    if (!marker && !write) begin
      expected_errors |= PROGRAM;
    end
    token.data = is_null ? 128'd0 : data;
    token.length = 5'(length);
    token.kind = 3'(kind);
    token.scale = 4'(scale);
    token.is_null = is_null;
    token.error = error;
    token.tag = {count, 1'b0, 1'b0, write, 12'(column)};
    token.marker = marker;
    expected.push_back(token);
  endfunction

  function automatic void take_field(input int record, input int index, input logic [63:0] word, input int offset,
                                     input int column, input bit group_error);
    int kind;
    int length;
    int scale;
    logic [127:0] data;
    kind = int'(word[DESC_KIND +: 3]);
    length = int'(word[DESC_LENGTH +: 4]) + 1;
    scale = int'(word[DESC_SCALE +: 4]);
    if (field_fault(kind, length, scale)) begin
      expected_errors |= PROGRAM;
      push_token('0, length, kind, scale, 1'b1, 1'b1, column, 1'b0, 1'b0);
    end else if (offset + length > record_size[record]) begin
      expected_errors |= BOUNDS;
      if (word[DESC_COUNT]) begin
        counts[index] = 0;
      end
      push_token('0, length, kind, scale, 1'b1, 1'b1, column, word[DESC_COUNT], 1'b0);
    end else begin
      data = '0;
      for (int position = 0; position < length; position++) begin
        data[8 * position +: 8] = record_bytes[record][offset + length - 1 - position];
      end
      if (word[DESC_COUNT]) begin
        counts[index] = count_of(record, offset, length, kind);
      end
      push_token(data, length, kind, scale, 1'b0, group_error, column, word[DESC_COUNT], 1'b0);
    end
  endfunction

  // reference walk of one record
  function automatic void walk_record(input int record);
    int stop;
    int index;
    int done;
    counts.delete();
    stop = 0;
    index = 0;
    done = expected.size();
    while (index < program_fields) begin
      logic [63:0] word;
      word = program_words[index];
      if (word[DESC_KIND +: 3] != FIELD_GROUP) begin
        int offset;
        offset = word[DESC_RULE] ? int'(word[13:0]) : stop + int'(word[13:0]);
        take_field(record, index, word, offset, int'(word[DESC_COLUMN +: 12]), 1'b0);
        stop = offset + int'(word[DESC_LENGTH +: 4]) + 1;
        index++;
      end else begin
        int start;
        int occurs;
        int width;
        int element_length;
        int stride;
        int last;
        int taken;
        bit fault;
        bit group_error;
        start = stop;
        occurs = int'(word[DESC_OCCURS +: 10]);
        width = int'(word[DESC_WIDTH +: 7]);
        element_length = int'(word[13:0]);
        stride = int'(word[DESC_COLUMN_STRIDE +: 12]);
        last = index + width > program_fields - 1 ? program_fields - 1 : index + width;
        fault = 1'b0;
        group_error = 1'b0;
        taken = occurs;
        if (word[DESC_ODO]) begin
          int source;
          source = int'(word[DESC_DEPENDING_ON +: 7]);
          if (!counts.exists(source)) begin
            fault = 1'b1;
            expected_errors |= PROGRAM;
            taken = 0;
          end else if (counts[source] > longint'(occurs)) begin
            expected_errors |= ODO;
            group_error = 1'b1;
          end else begin
            taken = int'(counts[source]);
          end
        end
        if (index == program_fields - 1) begin
          // an empty group at the end still carries the end of the record
          push_token('0, 1, FIELD_GROUP, 0, 1'b1, 1'b0, 0, 1'b0, 1'b1);
          index++;
          continue;
        end
        if (occurs == 0) begin
          // the walker passes a group of no occurrences once, writing nothing
          for (int member = index + 1; member <= last; member++) begin
            push_token('0, 1, FIELD_GROUP, 0, 1'b1, 1'b0, 0, 1'b0, 1'b1);
          end
          index = last + 1;
          continue;
        end
        for (int occurrence = 0; occurrence < occurs; occurrence++) begin
          int element_start;
          int element_stop;
          bit first;
          element_start = start + occurrence * element_length;
          element_stop = element_start;
          first = 1'b1;
          for (int member = index + 1; member <= last; member++) begin
            logic [63:0] item;
            int column;
            int length;
            item = program_words[member];
            column = int'(item[DESC_COLUMN +: 12]) + occurrence * stride;
            length = int'(item[DESC_LENGTH +: 4]) + 1;
            if (item[DESC_KIND +: 3] == FIELD_GROUP) begin
              expected_errors |= PROGRAM;
              push_token('0, 1, FIELD_GROUP, 0, 1'b1, 1'b0, 0, 1'b0, 1'b1);
            end else if (fault) begin
              push_token('0, length, int'(item[DESC_KIND +: 3]), int'(item[DESC_SCALE +: 4]), 1'b1, 1'b1, column, 1'b0,
                         1'b0);
            end else if (occurrence >= taken) begin
              push_token('0, length, int'(item[DESC_KIND +: 3]), int'(item[DESC_SCALE +: 4]), 1'b1, 1'b0, column, 1'b0,
                         1'b0);
            end else begin
              int offset;
              offset = (item[DESC_RULE] || first) ? element_start + int'(item[13:0]) : element_stop + int'(item[13:0]);
              take_field(record, member, item, offset, column, group_error);
              element_stop = offset + length;
              first = 1'b0;
            end
          end
        end
        stop = start + taken * element_length;
        index = last + 1;
      end
    end
    if (expected.size() > done) begin
      expected[expected.size() - 1].tag[13] = 1'b1;
    end
  endfunction

  function automatic int new_batch(input int first_record, input int count, input int start_byte,
                                   input bit file_end);
    int batch;
    batch = batches_made;
    batches_made++;
    if (batch >= MAX_BATCHES) begin
      $display("batch table full");
      $display("BENCH FAIL");
      $finish;
    end
    batch_first_record[batch] = first_record;
    batch_count[batch] = count;
    batch_start_byte[batch] = start_byte;
    batch_end_of_file[batch] = file_end;
    if (count > 0) begin
      batch_t info;
      batch_seq[batch] = next_seq;
      next_seq += 32'(count);
      info.records = 6'(count);
      info.first_seq = batch_seq[batch];
      info.file_end = file_end;
      expected_batches.push_back(info);
      for (int record = 0; record < count; record++) begin
        walk_record(first_record + record);
      end
      expected[expected.size() - 1].tag[14] = 1'b1;
    end
    return batch;
  endfunction

  // records of equal size, made afresh
  function automatic int uniform_batch(input int count, input int size, input int start_byte, input bit file_end);
    int first;
    first = records_made;
    for (int record = 0; record < count; record++) begin
      void'(new_record(size));
    end
    return new_batch(first, count, start_byte, file_end);
  endfunction

  // framer side
  int credits = 0;
  int credits_seen = 0;
  logic [7:0] flat [8192];

  task automatic send_batch(input int batch);
    int span;
    int beats;
    int starts [32];
    int cursor;
    while (credits == 0) begin
      @(posedge core_clk);
    end
    credits--;
    if (batch_count[batch] == 0) begin
      @(posedge core_clk);
      #0.1;
      bus_valid = 1'b1;
      bus_first = 1'b1;
      bus_last = 1'b1;
      bus_bytes = 6'd0;
      bus_data = {8{$urandom}};
      bus_info = '0;
      @(posedge core_clk);
      #0.1;
      bus_valid = 1'b0;
      return;
    end
    cursor = batch_start_byte[batch];
    for (int position = 0; position < 8192; position++) begin
      flat[position] = 8'($urandom);
    end
    for (int record = 0; record < batch_count[batch]; record++) begin
      int index;
      index = batch_first_record[batch] + record;
      starts[record] = cursor;
      for (int position = 0; position < record_size[index]; position++) begin
        flat[cursor + position] = record_bytes[index][position];
      end
      cursor += record_size[index];
    end
    span = cursor;
    beats = (span + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      int found;
      @(posedge core_clk);
      #0.1;
      bus_valid = 1'b1;
      bus_first = beat == 0;
      bus_last = beat == beats - 1;
      bus_bytes = beat == beats - 1 ? 6'(span - 32 * beat) : 6'($urandom);
      for (int position = 0; position < 32; position++) begin
        bus_data[8 * position +: 8] = flat[32 * beat + position];
      end
      bus_info = '0;
      if (beat == 0) begin
        bus_info[INFO_START_BYTE +: 5] = 5'(batch_start_byte[batch]);
        bus_info[INFO_FIRST_SEQ +: 32] = batch_seq[batch];
      end
      if (beat == beats - 1) begin
        bus_info[INFO_FILE_END] = batch_end_of_file[batch];
      end
      found = 0;
      for (int record = 0; record < batch_count[batch]; record++) begin
        if (starts[record] / 32 == beat) begin
          int length;
          length = record_size[batch_first_record[batch] + record];
          if (found == 0) begin
            bus_info[INFO_REC0_VALID] = 1'b1;
            bus_info[INFO_REC0_LENGTH +: 14] = 14'(length);
          end else begin
            bus_info[INFO_REC1_VALID] = 1'b1;
            bus_info[INFO_REC1_LENGTH +: 14] = 14'(length);
          end
          found++;
        end
      end
    end
    @(posedge core_clk);
    #0.1;
    bus_valid = 1'b0;
  endtask

  // the ring writes happen in write_program; the random programs set the reference first
  int pending_count;
  int pending_width;

  function automatic void write_program_words(input int count, input int width);
    program_fields = count;
    program_columns = width;
    pending_count = count;
    pending_width = width;
  endfunction

  task automatic write_program(input int count, input int width);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk);
      #0.1;
      ring_access = 1'b1;
      ring_write = 1'b1;
      ring_index = 7'(index);
      ring_write_data = program_words[index];
    end
    @(posedge core_clk);
    #0.1;
    ring_access = 1'b0;
    ring_write = 1'b0;
    fields = 8'(count);
    columns = 12'(width);
    program_fields = count;
    program_columns = width;
  endtask

  // checks
  int cycle = 0;
  int failures = 0;
  int seen = 0;
  int arrival [$];
  int batches_announced = 0;
  int batch_ends_issued = 0;
  int errors_seen = 0;
  int records_done = 0;
  bit room_before = 1'b1;
  bit enable_before = 1'b0;
  int room_low_cycles = 0;
  int odo_gaps_checked = 0;
  bit odo_gaps_on = 1'b0;
  int wait_start = -1;
  int wait_room_low = 0;
  int pass_start = -1;
  int pass_room_low = 0;

  function automatic void check_gap(input int from, input int room_low, input int gap);
    if (room_low == 0) begin
      if (cycle - from != gap) begin
        $display("cycle %0d: odo group field issued %0d cycles after the count, not %0d", cycle, cycle - from, gap);
        failures++;
      end
      odo_gaps_checked++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_srst_n) begin
      cycle++;

      // credits
      if (bus_credit) begin
        credits++;
        credits_seen++;
        if (!enable_before) begin
          $display("cycle %0d: credit returned while enable was low", cycle);
          failures++;
        end
      end

      // walker issue
      if (field_valid) begin
        if (!room_before) begin
          $display("cycle %0d: field issued after a cycle without writer room", cycle);
          failures++;
        end
        if (batch_ends_issued >= batches_announced) begin
          $display("cycle %0d: field of batch %0d issued before its batch pulse", cycle, batch_ends_issued);
          failures++;
        end
        // The count of column 40 is followed by its own odo group, whose first field (column 41)
        // waits for it. The count of column 61 is followed by two fields and an odo group on an
        // older count, whose first field (column 55) only pays for the header.
        if (odo_gaps_on) begin
          if (field_tag[15] && field_tag[11:0] == 12'd40) begin
            wait_start = cycle;
            wait_room_low = 0;
          end
          if (field_tag[15] && field_tag[11:0] == 12'd61) begin
            pass_start = cycle;
            pass_room_low = 0;
          end
          if (field_tag[11:0] == 12'd41 && wait_start >= 0) begin
            check_gap(wait_start, wait_room_low, 9);
            wait_start = -1;
          end
          if (field_tag[11:0] == 12'd55 && pass_start >= 0) begin
            check_gap(pass_start, pass_room_low, 4);
            pass_start = -1;
          end
        end
        if (field_tag[14]) begin
          batch_ends_issued++;
        end
      end
      if (!writer_room) begin
        wait_room_low++;
        pass_room_low++;
      end
      if (batch_valid) begin
        batch_t info;
        batches_announced++;
        if (expected_batches.size() == 0) begin
          $display("cycle %0d: unexpected batch pulse", cycle);
          failures++;
        end else begin
          info = expected_batches.pop_front();
          if (info.records != batch_records || info.first_seq != batch_first_seq || info.file_end != batch_file_end) begin
            $display("cycle %0d: batch pulse %0d/%0h/%0d, expected %0d/%0h/%0d", cycle, batch_records, batch_first_seq,
                     batch_file_end, info.records, info.first_seq, info.file_end);
            failures++;
          end
        end
      end

      // tokens at the converter input
      if (extract_valid) begin
        if (seen >= expected.size()) begin
          $display("cycle %0d: unexpected token, tag %h", cycle, extract_tag);
          failures++;
        end else if (!same_token(expected[seen])) begin
          $display("cycle %0d: token %0d: tag %h null %0d error %0d length %0d kind %0d scale %0d data %h", cycle, seen,
                   extract_tag, extract_null, extract_error, extract_length, extract_kind, extract_scale, extract_data);
          $display("            expected tag %h null %0d error %0d length %0d kind %0d scale %0d data %h",
                   expected[seen].tag, expected[seen].is_null, expected[seen].error, expected[seen].length,
                   expected[seen].kind, expected[seen].scale, expected[seen].data);
          failures++;
        end
        arrival.push_back(cycle);
        seen++;
      end

      if (record_done) begin
        records_done++;
      end
      if (error_bounds) begin
        errors_seen |= BOUNDS;
      end
      if (error_odo) begin
        errors_seen |= ODO;
      end
      if (error_program) begin
        errors_seen |= PROGRAM;
      end
      if (!writer_room) begin
        room_low_cycles++;
      end
      room_before = writer_room;
      enable_before = enable;
    end
  end

  function automatic bit same_token(input token_t want);
    if (extract_tag[15:12] != want.tag[15:12]) begin
      return 1'b0;
    end
    if (want.marker) begin
      return 1'b1;
    end
    if (want.tag[12] && extract_tag[11:0] != want.tag[11:0]) begin
      return 1'b0;
    end
    return extract_null == want.is_null && extract_error == want.error && extract_data == want.data
           && extract_length == want.length && extract_kind == want.kind && extract_scale == want.scale;
  endfunction

  task automatic wait_tokens();
    int limit;
    limit = cycle + 4000;
    while (seen < expected.size() && cycle < limit) begin
      @(posedge core_clk);
    end
    repeat (10) @(posedge core_clk);
  endtask

  task automatic expect_idle();
    int limit;
    limit = cycle + 200;
    while (!(record_buffer_idle && walker_idle) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!(record_buffer_idle && walker_idle)) begin
      $display("cycle %0d: lane read side not idle", cycle);
      failures++;
    end
  endtask

  // stimulus
  int p0 [3];
  int p1 [6];
  int p2 [2];

  function automatic void random_program();
    int count;
    int width;
    int takes [$];
    int open_until;
    int odo_groups [$];
    count = $urandom_range(1, 24);
    width = $urandom_range(4, 64);
    open_until = -1;
    for (int index = 0; index < count; index++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 2 && index > open_until) begin
        int members;
        int odo;
        int source;
        members = $urandom_range(1, 4);
        odo = $urandom_range(0, 1);
        source = $urandom_range(0, 127);
        program_words[index] = group_word($urandom_range(1, 8), $urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 5),
                                          members, odo, source, $urandom_range(0, 3));
        open_until = index + members;
        if (odo) begin
          odo_groups.push_back(index);
        end
      end else if (choice < 3 && index <= open_until) begin
        program_words[index] = group_word($urandom_range(1, 8), $urandom_range(1, 3), 1);
      end else if (choice < 5) begin
        program_words[index] = field_word($urandom_range(0, 1) ? FIELD_UBIN : FIELD_SBIN, 1, $urandom_range(0, 3),
                                          $urandom_range(0, 5) == 0, $urandom_range(0, width + 3), 0, 1);
        takes.push_back(index);
      end else begin
        int kind;
        kind = $urandom_range(0, 7) == 0 ? $urandom_range(5, 7) : $urandom_range(0, 4);
        if (kind == 6) begin
          kind = 5;
        end
        program_words[index] = field_word(kind, $urandom_range(1, 16), $urandom_range(0, 4) == 0 ? $urandom_range(0, 90)
                                          : $urandom_range(0, 4), $urandom_range(0, 4) == 0,
                                          $urandom_range(0, width + 3), $urandom_range(0, 5) == 0 ? 1 : 0);
      end
    end
    // most odo groups name a count field, earlier or later
    foreach (odo_groups[group]) begin
      if (takes.size() > 0 && $urandom_range(0, 4) != 0) begin
        program_words[odo_groups[group]][DESC_DEPENDING_ON +: 7] = 7'(takes[$urandom_range(0, takes.size() - 1)]);
      end
    end
    write_program_words(count, width);
  endfunction

  function automatic int random_batch();
    int count;
    int first;
    int used;
    bit low_values;
    count = $urandom_range(1, 8);
    first = records_made;
    used = 0;
    low_values = $urandom_range(0, 1);
    for (int record = 0; record < count; record++) begin
      int index;
      index = new_record($urandom_range(16, 60));
      used += record_size[index];
      // small byte values keep many counts within their groups
      if (low_values) begin
        for (int position = 0; position < record_size[index]; position++) begin
          record_bytes[index][position] = 8'($urandom_range(0, 5));
        end
      end
    end
    return new_batch(first, count, $urandom_range(0, 31), $urandom_range(0, 1));
  endfunction

  task automatic check_steady(input int first, input int last, input string name);
    for (int index = first + 1; index <= last; index++) begin
      if (arrival[index] != arrival[index - 1] + 1) begin
        $display("%s: token %0d came %0d cycles after the one before", name, index, arrival[index] - arrival[index - 1]);
        failures++;
        break;
      end
    end
  endtask

  task automatic check_errors(input string name);
    if (errors_seen != expected_errors) begin
      $display("%s: errors %0b, expected %0b", name, errors_seen, expected_errors);
      failures++;
    end
    errors_seen = 0;
    expected_errors = 0;
  endtask

  // Enable falls before the last batch is walked, so its credit waits; the framer then hands
  // back what it holds with release batches.
  task automatic quiesce(input string name);
    #0.1;
    enable = 1'b0;
    wait_tokens();
    while (credits > 0) begin
      send_batch(new_batch(0, 0, 0, 1'b0));
    end
    expect_idle();
    check_errors(name);
  endtask

  task automatic start();
    @(posedge core_clk);
    #0.1;
    enable = 1'b1;
    repeat (4) @(posedge core_clk);
    if (credits != 2) begin
      $display("cycle %0d: %0d credits after enable, expected 2", cycle, credits);
      failures++;
    end
  endtask

  initial begin
    int steady_first;
    int steady_last;
    repeat (5) @(posedge core_clk);
    #0.1;
    core_srst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    if (!bus_ready || bus_credit) begin
      $display("bus_ready low or a credit sent after reset");
      failures++;
    end

    // one field: a record a cycle across batches
    program_words[0] = field_word(FIELD_ZONED, 3, 5, 1, 0);
    write_program(1, 1);
    p0[0] = uniform_batch(32, 16, 0, 1'b0);
    p0[1] = uniform_batch(32, 16, 7, 1'b0);
    p0[2] = uniform_batch(30, 17, 2, 1'b1);
    start();
    for (int batch = 0; batch < 3; batch++) begin
      send_batch(p0[batch]);
    end
    quiesce("one field");
    check_steady(0, expected.size() - 1, "one field");

    // fixed layout: one token a cycle across records and batches
    program_words[0] = field_word(FIELD_CHAR, 4, 0, 1, 0);
    program_words[1] = field_word(FIELD_ZONED, 5, 0, 0, 1, 2);
    program_words[2] = field_word(FIELD_PACKED, 3, 1, 0, 2);
    program_words[3] = field_word(FIELD_SBIN, 2, 14, 1, 3);
    program_words[4] = field_word(FIELD_UBIN, 2, 22, 1, 5);
    program_words[5] = field_word(FIELD_CHAR, 8, 8, 1, 9);
    write_program(6, 8);
    steady_first = expected.size();
    p1[0] = uniform_batch(4, 24, 0, 1'b0);
    p1[1] = uniform_batch(5, 20, 13, 1'b0);
    p1[2] = uniform_batch(25, 20, 5, 1'b0);
    p1[3] = uniform_batch(1, 600, 0, 1'b1);
    steady_last = expected.size() - 1;
    p1[4] = uniform_batch(6, 28, 17, 1'b0);
    p1[5] = uniform_batch(7, 33, 30, 1'b1);
    start();
    for (int batch = 0; batch < 4; batch++) begin
      send_batch(p1[batch]);
    end

    // a release batch hands its credit straight back
    begin
      int credits_then;
      credits_then = credits_seen;
      send_batch(new_batch(0, 0, 0, 1'b0));
      repeat (6) @(posedge core_clk);
      if (credits_seen == credits_then) begin
        $display("cycle %0d: no credit after the release batch", cycle);
        failures++;
      end
    end

    // writer room low for a while
    fork
      begin
        send_batch(p1[4]);
        send_batch(p1[5]);
      end
      begin
        repeat (12) @(posedge core_clk);
        #0.1;
        writer_room = 1'b0;
        repeat (25) @(posedge core_clk);
        #0.1;
        writer_room = 1'b1;
        repeat (9) @(posedge core_clk);
        #0.1;
        writer_room = 1'b0;
        repeat (3) @(posedge core_clk);
        #0.1;
        writer_room = 1'b1;
      end
    join
    quiesce("fixed layout");
    check_steady(steady_first, steady_last, "fixed layout");

    // groups: occurs, odo counts, program faults
    program_words[0] = field_word(FIELD_UBIN, 1, 0, 1, 0, 0, 1);
    program_words[1] = field_word(FIELD_CHAR, 2, 0, 0, 1);
    program_words[2] = group_word(3, 12, 3, 0, 0, 2);
    program_words[3] = group_word(5, 2, 1);
    program_words[4] = field_word(FIELD_CHAR, 1, 0, 0, 2);
    program_words[5] = field_word(FIELD_CHAR, 2, 0, 0, 3);
    program_words[6] = group_word(2, 4, 1, 1, 0, 1);
    program_words[7] = field_word(FIELD_UBIN, 2, 0, 0, 30);
    program_words[8] = field_word(FIELD_SBIN, 1, 0, 0, 40, 0, 1);
    program_words[9] = group_word(3, 3, 2, 1, 8, 2);
    program_words[10] = field_word(FIELD_CHAR, 1, 0, 0, 41);
    program_words[11] = field_word(FIELD_SBIN, 2, 0, 0, 42);
    program_words[12] = field_word(FIELD_CHAR, 4, 60, 1, 50);
    program_words[13] = field_word(FIELD_CHAR, 9, 0, 1, 51);
    program_words[14] = group_word(1, 2, 1, 1, 20, 1);
    program_words[15] = field_word(FIELD_UBIN, 1, 0, 0, 52);
    program_words[16] = field_word(FIELD_CHAR, 1, 0, 0, 70);
    program_words[17] = group_word(2, 1, 1);
    program_words[18] = field_word(FIELD_UBIN, 1, 1, 0, 60);
    program_words[19] = field_word(FIELD_UBIN, 1, 0, 0, 61, 0, 1);
    program_words[20] = field_word(FIELD_CHAR, 1, 0, 0, 62);
    program_words[21] = field_word(FIELD_CHAR, 1, 0, 0, 63);
    program_words[22] = group_word(1, 5, 1, 1, 0, 1);
    program_words[23] = field_word(FIELD_UBIN, 1, 0, 0, 55);
    program_words[24] = group_word(4, 2, 3, 1, 0, 0);
    write_program(25, 64);
    odo_gaps_on = 1'b1;
    begin
      int first;
      first = records_made;
      for (int record = 0; record < 6; record++) begin
        int index;
        int count_at;
        index = new_record(SIZES[record]);
        record_bytes[index][0] = 8'(COUNTS_A[record]);
        count_at = 39 + 2 * (COUNTS_A[record] > 4 ? 4 : COUNTS_A[record]);
        record_bytes[index][count_at] = 8'(COUNTS_B[record]);
      end
      p2[0] = new_batch(first, 4, 9, 1'b0);
      p2[1] = new_batch(first + 4, 2, 0, 1'b1);
    end
    start();
    fork
      begin
        send_batch(p2[0]);
        send_batch(p2[1]);
      end
      begin
        repeat (150) @(posedge core_clk);
        #0.1;
        writer_room = 1'b0;
        repeat (7) @(posedge core_clk);
        #0.1;
        writer_room = 1'b1;
      end
    join
    quiesce("groups");
    odo_gaps_on = 1'b0;

    // random programs and batches, writer room toggling
    for (int round = 0; round < 4; round++) begin
      random_program();
      write_program(pending_count, pending_width);
      for (int batch = 0; batch < 6; batch++) begin
        void'(random_batch());
      end
      start();
      fork
        begin
          for (int batch = batches_made - 6; batch < batches_made; batch++) begin
            send_batch(batch);
          end
        end
        begin
          repeat (400) begin
            @(posedge core_clk);
            #0.1;
            writer_room = $urandom_range(0, 4) != 0;
          end
          #0.1;
          writer_room = 1'b1;
        end
      join
      quiesce("random program");
    end

    begin
      int records_sent;
      records_sent = 0;
      for (int batch = 0; batch < batches_made; batch++) begin
        records_sent += batch_count[batch];
      end
      if (records_done != records_sent) begin
        $display("%0d records reported done, %0d sent", records_done, records_sent);
        failures++;
      end
    end
    if (failures == 0 && seen == expected.size() && expected_batches.size() == 0 && odo_gaps_checked >= 10
        && room_low_cycles >= 30) begin
      $display("checked %0d tokens, %0d records, %0d batch pulses, %0d odo stalls, %0d credits in %0d cycles", seen,
               records_done, batches_announced, odo_gaps_checked, credits_seen, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d failures, %0d of %0d tokens, %0d batch pulses left, %0d odo stalls checked", failures, seen,
               expected.size(), expected_batches.size(), odo_gaps_checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(WATCHDOG_CYCLES);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

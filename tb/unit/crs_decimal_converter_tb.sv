module crs_decimal_converter_tb;

  import crs_pkg::*;

  localparam int TAG_W = 16;
  parameter int RANDOM_TOKENS = 4000;
  localparam logic [127:0] VALUE_LIMIT = 128'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic             valid;
    logic [127:0]     data;
    logic [4:0]       length;
    logic [2:0]       kind;
    logic [3:0]       scale;
    logic             is_null;
    logic             error;
    logic [TAG_W-1:0] tag;
  } token_t;

  typedef struct packed {
    logic             valid;
    logic [2:0]       kind;
    logic             passed_null;
    logic [63:0]      value;
    logic             is_null;
    logic             error;
    logic [3:0]       fault;
    logic [TAG_W-1:0] tag;
  } result_t;

  logic             core_clk;
  logic             core_srst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [127:0]     in_data = '0;
  logic [4:0]       in_length = 5'd1;
  logic [2:0]       in_kind = 3'd0;
  logic [3:0]       in_scale = 4'd0;
  logic             in_null = 1'b0;
  logic             in_error = 1'b0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [63:0]      out_value;
  logic             out_null;
  logic             out_error;
  logic [3:0]       out_fault;
  logic [TAG_W-1:0] out_tag;

  crs_decimal_converter #(.TAG_W(TAG_W)) dut (
    .core_clk(core_clk),
    .core_srst_n(core_srst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_length(in_length),
    .in_kind(in_kind),
    .in_scale(in_scale),
    .in_null(in_null),
    .in_error(in_error),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_null(out_null),
    .out_error(out_error),
    .out_fault(out_fault),
    .out_tag(out_tag)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // token source and reference, kept in a class so that the simulator does not inline every call
  class model;

    // random source
    static logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    static function automatic logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    static function automatic int unsigned random_below(int unsigned bound);
      return int'(random64() % 64'(bound));
    endfunction

    static function automatic int unsigned random_range(int unsigned low, int unsigned high);
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit chance(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    // reference conversion
    static function automatic logic [7:0] field_byte(token_t token, int index);
      return token.data[8*(int'(token.length)-1-index) +: 8];
    endfunction

    static function automatic logic [3:0] field_nibble(token_t token, int index);
      logic [7:0] value;
      value = field_byte(token, index / 2);
      return (index % 2 == 0) ? value[7:4] : value[3:0];
    endfunction

    static function automatic result_t reference(token_t token);
      result_t result;
      logic [127:0] magnitude;
      logic [63:0] raw;
      logic [3:0] sign_nibble;
      logic [3:0] digit;
      logic [7:0] current;
      int limit;
      bit is_binary;
      bit digit_bad;
      bit sign_bad;
      bit overflow;
      bit negative;

      result = '0;
      result.valid = 1'b1;
      result.kind = token.kind;
      result.passed_null = token.is_null;
      result.tag = token.tag;
      if (token.is_null) begin
        result.is_null = 1'b1;
        result.error = token.error;
        return result;
      end

      is_binary = token.kind inside {FIELD_CHAR, FIELD_SBIN, FIELD_UBIN};
      case (token.kind)
        FIELD_ZONED: limit = 16;
        FIELD_PACKED: limit = 10;
        FIELD_CHAR, FIELD_SBIN, FIELD_UBIN: limit = 8;
        default: limit = 0;
      endcase
      if (limit == 0 || int'(token.length) > limit || token.scale > 4'd9 || (is_binary && token.scale != 4'd0)) begin
        result.fault = 4'b1000;
        result.is_null = 1'b1;
        result.error = 1'b1;
        return result;
      end

      if (is_binary) begin
        raw = '0;
        for (int index = 0; index < int'(token.length); index++) begin
          raw = (raw << 8) | 64'(field_byte(token, index));
        end
        current = field_byte(token, 0);
        if (token.kind == FIELD_SBIN && current[7] && token.length < 5'd8) begin
          raw = raw | ({64{1'b1}} << (8 * int'(token.length)));
        end
        result.value = raw;
        result.error = token.error;
        return result;
      end

      magnitude = '0;
      digit_bad = 0;
      if (token.kind == FIELD_ZONED) begin
        for (int index = 0; index < int'(token.length); index++) begin
          current = field_byte(token, index);
          if (current[3:0] > 4'd9) digit_bad = 1;
          if (index < int'(token.length) - 1 && current[7:4] != 4'hf) digit_bad = 1;
          magnitude = magnitude * 10 + 128'(current[3:0]);
        end
        current = field_byte(token, int'(token.length) - 1);
        sign_nibble = current[7:4];
      end else begin
        for (int index = 0; index < 2 * int'(token.length) - 1; index++) begin
          digit = field_nibble(token, index);
          if (digit > 4'd9) digit_bad = 1;
          if (token.length == 5'd10 && index == 0 && digit != 4'd0) digit_bad = 1;
          magnitude = magnitude * 10 + 128'(digit);
        end
        sign_nibble = field_nibble(token, 2 * int'(token.length) - 1);
      end
      for (int step = 0; step < int'(token.scale); step++) begin
        magnitude = magnitude * 10;
      end

      sign_bad = sign_nibble < 4'ha;
      negative = sign_nibble == 4'hb || sign_nibble == 4'hd;
      overflow = !digit_bad && !sign_bad && magnitude > VALUE_LIMIT;
      result.fault = {1'b0, overflow, sign_bad, digit_bad};
      if (result.fault != 4'd0) begin
        result.is_null = 1'b1;
        result.error = 1'b1;
        return result;
      end
      result.value = negative ? -magnitude[63:0] : magnitude[63:0];
      result.error = token.error;
      return result;
    endfunction

    // token builders
    static function automatic token_t blank_token(logic [2:0] kind, int length, int scale);
      token_t token;
      token = '0;
      token.valid = 1'b1;
      token.kind = kind;
      token.length = 5'(length);
      token.scale = 4'(scale);
      token.tag = TAG_W'(random64());
      return token;
    endfunction

    static function automatic token_t set_byte(token_t token, int index, logic [7:0] value);
      token.data[8*(int'(token.length)-1-index) +: 8] = value;
      return token;
    endfunction

    static function automatic token_t set_nibble(token_t token, int index, logic [3:0] value);
      int position;
      position = 4 * (2 * int'(token.length) - 1 - index);
      token.data[position +: 4] = value;
      return token;
    endfunction

    static function automatic logic [3:0] good_sign();
      logic [3:0] signs [6] = '{4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf};
      return signs[random_below(6)];
    endfunction

    // digits given most significant first, right-justified in the field
    static function automatic token_t zoned_token(int length, int scale, string digits, logic [3:0] sign);
      token_t token;
      int offset;
      token = blank_token(FIELD_ZONED, length, scale);
      offset = length - digits.len();
      for (int index = 0; index < length; index++) begin
        logic [3:0] digit;
        digit = (index >= offset) ? 4'(digits[index-offset] - "0") : 4'd0;
        token = set_byte(token, index, {(index == length - 1) ? sign : 4'hf, digit});
      end
      return token;
    endfunction

    static function automatic token_t packed_token(int length, int scale, string digits, logic [3:0] sign);
      token_t token;
      int offset;
      token = blank_token(FIELD_PACKED, length, scale);
      offset = 2 * length - 1 - digits.len();
      for (int index = 0; index < 2 * length - 1; index++) begin
        token = set_nibble(token, index, (index >= offset) ? 4'(digits[index-offset] - "0") : 4'd0);
      end
      token = set_nibble(token, 2 * length - 1, sign);
      return token;
    endfunction

    static function automatic string random_digits(int count);
      string digits;
      digits = "";
      for (int index = 0; index < count; index++) begin
        digits = $sformatf("%s%0d", digits, random_below(10));
      end
      return digits;
    endfunction

    static function automatic token_t binary_token(logic [2:0] kind, int length);
      token_t token;
      token = blank_token(kind, length, 0);
      for (int index = 0; index < length; index++) begin
        token = set_byte(token, index, 8'(random64()));
      end
      return token;
    endfunction

    static function automatic token_t random_token();
      token_t token;
      int pick;
      int length;
      int scale;
      int count;
      pick = random_below(100);
      scale = chance(3) ? random_range(10, 15) : random_range(0, 9);
      if (pick < 35) begin
        length = random_range(1, 16);
        token = zoned_token(length, scale, random_digits(chance(50) ? length : random_range(1, length)), good_sign());
        if (chance(6)) token = set_byte(token, random_below(length), {4'hf, 4'(random_range(10, 15))});
        if (chance(6) && length > 1) token = set_byte(token, random_below(length - 1), {4'(random_range(0, 14)), 4'd5});
        if (chance(6)) token = set_byte(token, length - 1, {4'(random_range(0, 9)), 4'd1});
      end else if (pick < 70) begin
        length = random_range(1, 10);
        count = chance(50) ? 2 * length - 1 - int'(length == 10) : random_range(1, 2 * length - 1);
        token = packed_token(length, scale, random_digits(count), good_sign());
        if (length == 10 && chance(5)) token = set_nibble(token, 0, 4'(random_range(1, 15)));
        if (chance(6)) token = set_nibble(token, random_below(2 * length - 1), 4'(random_range(10, 15)));
        if (chance(6)) token = set_nibble(token, 2 * length - 1, 4'(random_range(0, 9)));
      end else if (pick < 92) begin
        count = chance(5) ? random_range(9, 16) : random_range(1, 8);
        pick = random_below(3);
        token = binary_token(pick == 0 ? FIELD_CHAR : pick == 1 ? FIELD_SBIN : FIELD_UBIN, count);
        if (chance(4)) token.scale = 4'(random_range(1, 15));
      end else begin
        token = binary_token(3'(random_range(5, 7)), random_range(1, 16));
      end
      token.is_null = chance(5);
      token.error = chance(5);
      return token;
    endfunction

  endclass

  // directed cases
  token_t tokens [$];

  function automatic void add(token_t token);
    tokens.push_back(token);
  endfunction

  task automatic add_directed();
    token_t token;
    string max_digits [10];
    logic [3:0] sign;
    logic [3:0] zone;
    string digits;

    // every kind at lengths 1 and max
    add(model::zoned_token(1, 0, "7", 4'hc));
    add(model::zoned_token(1, 0, "7", 4'hd));
    add(model::zoned_token(16, 0, "9999999999999999", 4'hf));
    add(model::zoned_token(16, 0, "1234567890123456", 4'hb));
    add(model::packed_token(1, 0, "5", 4'hc));
    add(model::packed_token(1, 0, "5", 4'hd));
    add(model::packed_token(10, 0, "999999999999999999", 4'hc));
    add(model::packed_token(10, 0, "123456789012345678", 4'hd));
    for (int length = 1; length <= 8; length += 7) begin
      add(model::binary_token(FIELD_CHAR, length));
      add(model::binary_token(FIELD_UBIN, length));
      add(model::binary_token(FIELD_SBIN, length));
    end

    // every sign nibble
    for (int value = 0; value < 16; value++) begin
      add(model::zoned_token(model::random_range(1, 16), 0, model::random_digits(1), 4'(value)));
      add(model::zoned_token(3, 0, "406", 4'(value)));
      add(model::packed_token(model::random_range(1, 10), 0, model::random_digits(1), 4'(value)));
      add(model::packed_token(3, 0, "12345", 4'(value)));
    end

    // a bad digit in every position, alone and with a bad sign
    for (int length = 1; length <= 16; length++) begin
      for (int index = 0; index < length; index++) begin
        token = model::zoned_token(length, 0, model::random_digits(length), model::good_sign());
        zone = (index == length - 1) ? model::good_sign() : 4'hf;
        add(model::set_byte(token, index, {zone, 4'(model::random_range(10, 15))}));
      end
    end
    for (int length = 1; length <= 10; length++) begin
      for (int index = 0; index < 2 * length - 1; index++) begin
        digits = model::random_digits(2 * length - 1 - int'(length == 10));
        token = model::packed_token(length, 0, digits, model::good_sign());
        add(model::set_nibble(token, index, 4'(model::random_range(10, 15))));
      end
    end
    token = model::zoned_token(5, 0, "12345", 4'h3);
    add(model::set_byte(token, 2, 8'hfb));
    token = model::packed_token(5, 0, "123456789", 4'h9);
    add(model::set_nibble(token, 3, 4'he));

    // zone errors in every position but the sign byte
    for (int length = 2; length <= 16; length++) begin
      for (int index = 0; index < length - 1; index++) begin
        token = model::zoned_token(length, model::random_range(0, 3), model::random_digits(length), model::good_sign());
        add(model::set_byte(token, index, {4'(model::random_range(0, 14)), 4'(model::random_range(0, 9))}));
      end
    end

    // every scale, and scales above 9
    for (int scale = 0; scale < 16; scale++) begin
      add(model::zoned_token(7, scale, "1234567", model::good_sign()));
      add(model::zoned_token(16, scale, model::random_digits(16 - scale), model::good_sign()));
      add(model::packed_token(6, scale, "12345678901", model::good_sign()));
      add(model::packed_token(10, scale, model::random_digits(18 - scale), model::good_sign()));
      add(model::zoned_token(1, scale, "1", 4'hd));
      add(model::packed_token(1, scale, "1", 4'hc));
    end

    // overflow boundary for every scale: the largest multiple of 10^scale that fits, and the next one
    max_digits[0] = "9223372036854775807";
    for (int scale = 1; scale < 10; scale++) begin
      max_digits[scale] = max_digits[scale-1].substr(0, max_digits[scale-1].len() - 2);
    end
    for (int scale = 1; scale < 10; scale++) begin
      for (int direction = 0; direction < 2; direction++) begin
        string above;
        sign = direction == 0 ? 4'hc : 4'hd;
        above = max_digits[scale];
        for (int index = above.len() - 1; index >= 0; index--) begin
          if (above[index] == "9") begin
            above[index] = "0";
          end else begin
            above[index] = 8'(above[index] + 1);
            break;
          end
        end
        add(model::packed_token(10, scale, max_digits[scale], sign));
        add(model::packed_token(10, scale, above, sign));
        if (max_digits[scale].len() <= 16) begin
          add(model::zoned_token(16, scale, max_digits[scale], sign));
          add(model::zoned_token(16, scale, above, sign));
        end
      end
    end
    add(model::packed_token(10, 0, "922337203685477580", 4'hd));
    add(model::packed_token(10, 1, "999999999999999999", 4'hc));
    add(model::packed_token(10, 1, "999999999999999999", 4'hd));
    add(model::packed_token(10, 2, "100000000000000000", 4'hc));
    add(model::zoned_token(16, 3, "9999999999999999", 4'hc));
    add(model::zoned_token(16, 4, "1000000000000000", 4'hc));
    add(model::zoned_token(16, 9, "0000000001000000", 4'hc));
    add(model::zoned_token(16, 9, "0000000009999999", 4'hd));
    add(model::zoned_token(16, 9, "0000000010000000", 4'hd));
    add(model::zoned_token(16, 0, "0000000000000000", 4'hd));
    add(model::zoned_token(16, 9, "9999999999999999", 4'h5));
    add(model::packed_token(10, 1, "999999999999999999", 4'h0));
    token = model::packed_token(10, 9, "999999999999999999", 4'hc);
    add(model::set_nibble(token, 7, 4'hc));
    token = model::zoned_token(16, 9, "9999999999999999", 4'hd);
    add(model::set_byte(token, 3, 8'hc9));

    // a 10-byte packed field must start with a zero nibble
    for (int value = 1; value < 16; value++) begin
      token = model::packed_token(10, 0, model::random_digits(18), model::good_sign());
      add(model::set_nibble(token, 0, 4'(value)));
    end
    token = model::packed_token(10, 0, "1", 4'h5);
    add(model::set_nibble(token, 0, 4'h1));

    // reserved kinds and lengths beyond the limit
    for (int kind = 5; kind < 8; kind++) begin
      add(model::binary_token(3'(kind), 1));
      add(model::binary_token(3'(kind), 16));
    end
    for (int length = 9; length <= 16; length++) begin
      add(model::binary_token(FIELD_CHAR, length));
      add(model::binary_token(FIELD_SBIN, length));
      add(model::binary_token(FIELD_UBIN, length));
    end
    for (int length = 11; length <= 16; length++) begin
      add(model::packed_token(length, 0, model::random_digits(3), 4'hc));
    end
    for (int length = 17; length < 32; length += 7) begin
      token = model::zoned_token(16, 0, model::random_digits(16), 4'hc);
      token.length = 5'(length);
      add(token);
    end
    for (int scale = 1; scale < 16; scale++) begin
      token = model::binary_token(3'(scale % 3 == 0 ? FIELD_CHAR : scale % 3 == 1 ? FIELD_SBIN : FIELD_UBIN), 4);
      token.scale = 4'(scale);
      add(token);
    end

    // sign extension at every length
    for (int length = 1; length <= 8; length++) begin
      token = model::binary_token(FIELD_SBIN, length);
      add(model::set_byte(token, 0, 8'h80 | model::field_byte(token, 0)));
      add(model::set_byte(token, 0, 8'h7f & model::field_byte(token, 0)));
      token = model::binary_token(FIELD_UBIN, length);
      add(model::set_byte(token, 0, 8'h80 | model::field_byte(token, 0)));
      token = model::binary_token(FIELD_CHAR, length);
      add(model::set_byte(token, 0, 8'hff));
    end

    // null and error flags
    for (int flags = 1; flags < 4; flags++) begin
      token = model::zoned_token(4, 0, "1234", 4'hd);
      token.is_null = flags[0];
      token.error = flags[1];
      add(token);
      token = model::set_byte(token, 1, 8'h3a);
      add(token);
      token = model::packed_token(10, 3, "999999999999999999", 4'h1);
      token.is_null = flags[0];
      token.error = flags[1];
      add(token);
      token = model::binary_token(3'd7, 3);
      token.is_null = flags[0];
      token.error = flags[1];
      add(token);
      token = model::binary_token(FIELD_SBIN, 2);
      token.is_null = flags[0];
      token.error = flags[1];
      add(token);
    end
  endtask

  // drive and check
  result_t expected_pipe [4] = '{default: '0};
  int issued = 0;
  int checked = 0;
  int fault_seen [4] = '{default: 0};
  int value_seen [8] = '{default: 0};
  int negative_seen = 0;
  int null_seen = 0;
  int error_seen = 0;
  int failures = 0;
  int cycle;

  task automatic check_outputs();
    result_t expected;
    expected = expected_pipe[3];
    if (out_valid !== expected.valid) begin
      failures++;
      if (failures <= 20) begin
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected.valid);
      end
    end else if (expected.valid) begin
      checked++;
      for (int index = 0; index < 4; index++) begin
        fault_seen[index] += int'(expected.fault[index]);
      end
      if (!expected.is_null) begin
        value_seen[expected.kind]++;
        negative_seen += int'(expected.value[63] && expected.kind inside {FIELD_ZONED, FIELD_PACKED});
        error_seen += int'(expected.error);
      end
      null_seen += int'(expected.passed_null);
      if (out_value !== expected.value || out_null !== expected.is_null || out_error !== expected.error
          || out_fault !== expected.fault || out_tag !== expected.tag) begin
        failures++;
        if (failures <= 20) begin
          $display("cycle %0d: got value %h null %b error %b fault %b tag %h", cycle, out_value, out_null, out_error,
                   out_fault, out_tag);
          $display("cycle %0d: expected value %h null %b error %b fault %b tag %h", cycle, expected.value,
                   expected.is_null, expected.error, expected.fault, expected.tag);
        end
      end
    end
  endtask

  task automatic drive(token_t token, bit in_reset);
    result_t expected;
    check_outputs();
    in_valid = token.valid;
    in_data = token.data;
    in_length = token.length;
    in_kind = token.kind;
    in_scale = token.scale;
    in_null = token.is_null;
    in_error = token.error;
    in_tag = token.tag;
    expected = token.valid ? model::reference(token) : '0;
    expected_pipe[3] = expected_pipe[2];
    expected_pipe[2] = expected_pipe[1];
    expected_pipe[1] = expected_pipe[0];
    expected_pipe[0] = expected;
    issued += int'(expected.valid);
    if (in_reset) begin
      for (int index = 0; index < 4; index++) begin
        issued -= int'(expected_pipe[index].valid);
      end
      expected_pipe = '{default: '0};
    end
    core_srst_n = !in_reset;
  endtask

  // known answers for the reference itself
  task automatic check_reference(token_t token, logic [63:0] value, logic [3:0] fault);
    result_t result;
    result = model::reference(token);
    if (result.value !== value || result.fault !== fault) begin
      failures++;
      $display("reference gives value %h fault %b, expected %h %b", result.value, result.fault, value, fault);
    end
  endtask

  task automatic check_references();
    token_t token;
    check_reference(model::packed_token(10, 1, "922337203685477580", 4'hc), 64'd9223372036854775800, 4'b0000);
    check_reference(model::packed_token(10, 1, "922337203685477580", 4'hd), 64'h8000_0000_0000_0008, 4'b0000);
    check_reference(model::packed_token(10, 1, "922337203685477581", 4'hc), 64'd0, 4'b0100);
    check_reference(model::packed_token(3, 0, "12345", 4'hf), 64'd12345, 4'b0000);
    check_reference(model::zoned_token(4, 2, "1234", 4'hd), -64'd123400, 4'b0000);
    check_reference(model::zoned_token(16, 9, "10000000", 4'ha), 64'd10000000000000000, 4'b0000);
    check_reference(model::zoned_token(2, 0, "12", 4'h9), 64'd0, 4'b0010);
    check_reference(model::packed_token(10, 1, "922337203685477581", 4'h5), 64'd0, 4'b0010);
    token = model::binary_token(FIELD_SBIN, 2);
    token = model::set_byte(token, 0, 8'hff);
    check_reference(model::set_byte(token, 1, 8'h85), -64'd123, 4'b0000);
    token = model::binary_token(FIELD_CHAR, 3);
    token = model::set_byte(token, 0, 8'hc1);
    token = model::set_byte(token, 1, 8'hc2);
    check_reference(model::set_byte(token, 2, 8'hc3), 64'hc1c2c3, 4'b0000);
  endtask

  function automatic token_t idle_token();
    token_t token;
    token = model::random_token();
    token.valid = 1'b0;
    return token;
  endfunction

  initial begin
    int seed;
    int sent;
    bit covered;
    if ($value$plusargs("seed=%d", seed)) begin
      model::random_state = model::random_state ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    end
    check_references();
    add_directed();
    sent = tokens.size();
    for (int index = 0; index < RANDOM_TOKENS; index++) begin
      add(model::random_token());
    end

    // reset with tokens offered
    for (int index = 0; index < 6; index++) begin
      @(negedge core_clk);
      drive(model::random_token(), 1);
    end

    // directed tokens back to back, then random ones with gaps and a reset in the middle
    for (int index = 0; index < tokens.size(); index++) begin
      @(negedge core_clk);
      if (index == sent + RANDOM_TOKENS / 2) begin
        drive(tokens[index], 1);
        @(negedge core_clk);
        drive(tokens[index], 1);
        @(negedge core_clk);
      end
      while (index >= sent && model::chance(15)) begin
        drive(idle_token(), 0);
        @(negedge core_clk);
      end
      drive(tokens[index], 0);
    end
    for (int index = 0; index < 6; index++) begin
      @(negedge core_clk);
      drive(idle_token(), 0);
    end

    // every class of result must have been exercised
    covered = negative_seen >= 50 && null_seen >= 20 && error_seen >= 20;
    for (int index = 0; index < 4; index++) begin
      covered &= fault_seen[index] >= 20;
    end
    for (int kind = 0; kind < 5; kind++) begin
      covered &= value_seen[kind] >= 50;
    end
    $display("faults seen: digit %0d sign %0d overflow %0d program %0d", fault_seen[0], fault_seen[1], fault_seen[2],
             fault_seen[3]);
    $display("values seen: char %0d zoned %0d packed %0d sbin %0d ubin %0d negative %0d, null inputs %0d, errors %0d",
             value_seen[0], value_seen[1], value_seen[2], value_seen[3], value_seen[4], negative_seen, null_seen,
             error_seen);
    if (failures == 0 && covered && checked == issued && checked >= tokens.size() - 3) begin
      $display("checked %0d tokens", checked);
      $display("BENCH PASS");
    end else begin
      $display("checked %0d of %0d tokens (%0d issued), %0d failures", checked, tokens.size(), issued, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    cycle = 0;
    forever @(posedge core_clk) cycle++;
  end

  // watchdog
  initial begin
    #(40 * (RANDOM_TOKENS + 2000));
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

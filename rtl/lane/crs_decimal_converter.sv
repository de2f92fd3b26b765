module crs_decimal_converter
  import crs_pkg::*;
#(
  parameter int TAG_W = 16,
  // the lane clears this, since its walker faults every descriptor that the check would catch
  parameter bit PROGRAM_CHECK = 1'b1
) (
  input  logic             core_clk,
  input  logic             core_srst_n,
  input  logic             in_valid,
  input  logic [127:0]     in_data,
  input  logic [4:0]       in_length,
  input  logic [2:0]       in_kind,
  input  logic [3:0]       in_scale,
  input  logic             in_null,
  input  logic             in_error,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [63:0]      out_value,
  output logic             out_null,
  output logic             out_error,
  output logic [3:0]       out_fault,
  output logic [TAG_W-1:0] out_tag
);

  // 16 zoned or 18 packed digits, scale 0 to 9
  localparam int SOURCE_DIGITS = 18;
  localparam int WEIGHTS = 19;
  localparam int SHIFTED_DIGITS = SOURCE_DIGITS + 9;

  typedef struct packed {
    logic is_null;
    logic error;
    logic program_bad;
    logic digit;
    logic sign;
    logic overflow_check;
    logic overflow_high;
    logic negative;
  } flags_t;

  typedef struct packed {
    logic [63:0] carry;
    logic [63:0] sum;
  } pair_t;

  function automatic logic [63:0] power_of_ten(input int exponent);
    logic [63:0] power;
    power = 64'd1;
    for (int step = 0; step < exponent; step++) begin
      power = power * 64'd10;
    end
    return power;
  endfunction

  // digit 0..9 times a constant power of ten, as a table
  function automatic logic [63:0] weighted_digit(input logic [3:0] digit, input int exponent);
    logic [63:0] power;
    power = power_of_ten(exponent);
    case (digit)
      4'd1: return power;
      4'd2: return power * 64'd2;
      4'd3: return power * 64'd3;
      4'd4: return power * 64'd4;
      4'd5: return power * 64'd5;
      4'd6: return power * 64'd6;
      4'd7: return power * 64'd7;
      4'd8: return power * 64'd8;
      4'd9: return power * 64'd9;
      default: return 64'd0;
    endcase
  endfunction

  function automatic pair_t compress3(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic pair_t compress4(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                                      input logic [63:0] d);
    pair_t inner;
    inner = compress3(a, b, c);
    return compress3(inner.sum, d, inner.carry);
  endfunction

  // kind decode
  logic is_zoned;
  logic is_packed;
  logic is_sbin;
  logic is_binary;
  logic is_decimal;

  assign is_zoned = in_kind == FIELD_ZONED;
  assign is_packed = in_kind == FIELD_PACKED;
  assign is_sbin = in_kind == FIELD_SBIN;
  assign is_binary = (in_kind == FIELD_CHAR) | is_sbin | (in_kind == FIELD_UBIN);
  assign is_decimal = is_zoned | is_packed;

  // program checks
  logic length_over;
  logic program_fault;

  always_comb begin
    if (is_zoned) begin
      length_over = in_length > 5'd16;
    end else if (is_packed) begin
      length_over = in_length > 5'd10;
    end else begin
      length_over = in_length > 5'd8;
    end
  end

  assign program_fault = PROGRAM_CHECK & (~(is_decimal | is_binary) | length_over | (in_scale > 4'd9)
                                           | (is_binary & (in_scale != 4'd0)));

  // digit, zone and sign checks
  // Bytes above the field are zero, so only the zone check needs the length.
  logic [15:0] zoned_digit_bad;
  logic [15:1] zone_bad;
  logic [SOURCE_DIGITS:1] packed_digit_bad;
  logic [3:0] sign_nibble;
  logic digit_fault;
  logic sign_fault;
  logic negative_sign;

  for (genvar index = 0; index < 16; index++) begin : g_zoned_check
    assign zoned_digit_bad[index] = in_data[8*index+3 -: 4] > 4'd9;
  end

  for (genvar index = 1; index < 16; index++) begin : g_zone_check
    assign zone_bad[index] = (in_data[8*index+7 -: 4] != 4'hf) & (in_length > 5'(index));
  end

  for (genvar index = 1; index <= SOURCE_DIGITS; index++) begin : g_packed_check
    assign packed_digit_bad[index] = in_data[4*index+3 -: 4] > 4'd9;
  end

  // a 10-byte packed field must start with a zero nibble, shorter ones have zeros there already
  always_comb begin
    if (is_zoned) begin
      digit_fault = (|zoned_digit_bad) | (|zone_bad);
      sign_nibble = in_data[7:4];
    end else begin
      digit_fault = (|packed_digit_bad) | (in_data[79:76] != 4'd0);
      sign_nibble = in_data[3:0];
    end
  end

  assign sign_fault = sign_nibble < 4'ha;
  assign negative_sign = (sign_nibble == 4'hb) | (sign_nibble == 4'hd);

  // digits in weight order, then shifted up by the scale so that digit k weighs 10^k
  logic [4*SOURCE_DIGITS-1:0] source_digits;
  logic [4*SHIFTED_DIGITS-1:0] shifted_digits;

  for (genvar index = 0; index < SOURCE_DIGITS; index++) begin : g_source
    if (index < 16) begin : g_both
      assign source_digits[4*index+3 -: 4] = ({4{is_zoned}} & in_data[8*index+3 -: 4])
                                             | ({4{is_packed}} & in_data[4*index+7 -: 4]);
    end else begin : g_packed_only
      assign source_digits[4*index+3 -: 4] = {4{is_packed}} & in_data[4*index+7 -: 4];
    end
  end

  assign shifted_digits = {{(4*SHIFTED_DIGITS-4*SOURCE_DIGITS){1'b0}}, source_digits} << {in_scale, 2'b00};

  // binary kinds
  logic extend_sign;
  logic [7:0] extend_bytes;
  logic [63:0] binary_value;

  always_comb begin
    case (in_length[2:0])
      3'd1: extend_sign = in_data[7];
      3'd2: extend_sign = in_data[15];
      3'd3: extend_sign = in_data[23];
      3'd4: extend_sign = in_data[31];
      3'd5: extend_sign = in_data[39];
      3'd6: extend_sign = in_data[47];
      3'd7: extend_sign = in_data[55];
      default: extend_sign = in_data[63];
    endcase
  end

  for (genvar index = 0; index < 8; index++) begin : g_extend
    assign extend_bytes[index] = is_sbin & extend_sign & (in_length <= 5'(index));
  end

  for (genvar index = 0; index < 8; index++) begin : g_binary
    assign binary_value[8*index+7 -: 8] = {8{is_binary}} & (in_data[8*index+7 -: 8] | {8{extend_bytes[index]}});
  end

  // stage 1: checks, scale shift, binary value
  logic [3:0] valid_pipe;
  logic [TAG_W-1:0] tag_pipe [3];
  flags_t flags_pipe [3];
  flags_t decoded_flags;
  logic check_enable;
  logic overflow_enable;
  logic [4*WEIGHTS-1:0] stage1_digits;
  logic [63:0] stage1_binary;

  assign check_enable = ~in_null & ~program_fault & is_decimal;

  // A nonzero digit shifted past 10^18 makes the magnitude at least 10^19, so it is an overflow at once. The
  // digits left below weigh less than 10^19 < 2^64, so the 64-bit sum is exact and its bit 63 flags the rest.
  // Overflow is judged only when the digits and the sign are valid.
  assign overflow_enable = check_enable & ~digit_fault & ~sign_fault;

  always_comb begin
    decoded_flags.is_null = in_null;
    decoded_flags.error = in_error;
    decoded_flags.program_bad = ~in_null & program_fault;
    decoded_flags.digit = check_enable & digit_fault;
    decoded_flags.sign = check_enable & sign_fault;
    decoded_flags.overflow_check = overflow_enable;
    decoded_flags.overflow_high = overflow_enable & (|shifted_digits[4*SHIFTED_DIGITS-1:4*WEIGHTS]);
    decoded_flags.negative = is_decimal & negative_sign;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_pipe[0] <= in_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    flags_pipe[0] <= decoded_flags;
    flags_pipe[1] <= flags_pipe[0];
    flags_pipe[2] <= flags_pipe[1];
    stage1_digits <= shifted_digits[4*WEIGHTS-1:0];
    stage1_binary <= binary_value;
  end

  // stage 2: digit products
  logic [63:0] products [WEIGHTS];

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_product
    assign products[index] = weighted_digit(stage1_digits[4*index+3 -: 4], index);
  end

  // products whose bit ranges never overlap share a row
  logic [63:0] rows [15];

  assign rows[0] = products[0] | products[4] | products[17];
  assign rows[1] = products[1] | products[7];
  assign rows[2] = products[2] | products[10];
  assign rows[3] = products[3] | products[14];
  assign rows[4] = products[5];
  assign rows[5] = products[6];
  assign rows[6] = products[8];
  assign rows[7] = products[9];
  assign rows[8] = products[11];
  assign rows[9] = products[12];
  assign rows[10] = products[13];
  assign rows[11] = products[15];
  assign rows[12] = products[16];
  assign rows[13] = products[18];
  assign rows[14] = stage1_binary;

  // carry-save tree, 15 rows to 8 to 4 to 2
  pair_t level1 [4];
  pair_t level2 [2];
  pair_t level3;

  assign level1[0] = compress4(rows[0], rows[1], rows[2], rows[3]);
  assign level1[1] = compress4(rows[4], rows[5], rows[6], rows[7]);
  assign level1[2] = compress4(rows[8], rows[9], rows[10], rows[11]);
  assign level1[3] = compress3(rows[12], rows[13], rows[14]);
  assign level2[0] = compress4(level1[0].sum, level1[0].carry, level1[1].sum, level1[1].carry);
  assign level2[1] = compress4(level1[2].sum, level1[2].carry, level1[3].sum, level1[3].carry);
  assign level3 = compress4(level2[0].sum, level2[0].carry, level2[1].sum, level2[1].carry);

  pair_t stage2_pair;

  always_ff @(posedge core_clk) begin
    stage2_pair <= level3;
  end

  // stage 3: magnitude
  logic [63:0] stage3_magnitude;

  always_ff @(posedge core_clk) begin
    stage3_magnitude <= stage2_pair.sum + stage2_pair.carry;
  end

  // stage 4: overflow, sign and null
  logic overflow;
  logic [3:0] fault;
  logic result_null;

  assign overflow = flags_pipe[2].overflow_high | (flags_pipe[2].overflow_check & stage3_magnitude[63]);
  assign fault = {flags_pipe[2].program_bad, overflow, flags_pipe[2].sign, flags_pipe[2].digit};
  assign result_null = flags_pipe[2].is_null | (|fault);

  always_ff @(posedge core_clk) begin
    out_fault <= fault;
    out_null <= result_null;
    out_error <= flags_pipe[2].error | (|fault);
    out_tag <= tag_pipe[2];
    if (result_null) begin
      out_value <= 64'd0;
    end else if (flags_pipe[2].negative) begin
      out_value <= -stage3_magnitude;
    end else begin
      out_value <= stage3_magnitude;
    end
  end

  assign out_valid = valid_pipe[3];

endmodule

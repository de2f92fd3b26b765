module crs_extractor (
  input  logic         core_clk,
  input  logic         core_srst_n,

  input  logic         field_valid,
  input  logic         field_odd_first,
  input  logic [3:0]   field_offset,
  input  logic [3:0]   field_last,
  input  logic [2:0]   field_kind,
  input  logic [3:0]   field_scale,
  input  logic         field_null,
  input  logic         field_error,
  input  logic [15:0]  field_tag,

  input  logic [127:0] even_data,
  input  logic [127:0] odd_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_length,
  output logic [2:0]   out_kind,
  output logic [3:0]   out_scale,
  output logic         out_null,
  output logic         out_error,
  output logic [15:0]  out_tag
);

  // field placement, in step with the memory read
  logic        window_valid;
  logic        window_odd_first;
  logic [4:0]  window_shift;
  logic [15:0] window_mask;
  logic [4:0]  window_length;
  logic [2:0]  window_kind;
  logic [3:0]  window_scale;
  logic        window_null;
  logic        window_error;
  logic [15:0] window_tag;
  logic [4:0]  field_end;

  // the shift is 31 minus the window byte of the field's last byte
  assign field_end = {1'b0, field_offset} + {1'b0, field_last};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= field_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    window_odd_first <= field_odd_first;
    window_shift <= ~field_end;
    window_length <= {1'b0, field_last} + 5'd1;
    window_kind <= field_kind;
    window_scale <= field_scale;
    window_null <= field_null;
    window_error <= field_error;
    window_tag <= field_tag;
    for (int position = 0; position < 16; position++) begin
      window_mask[position] <= ~field_null & (position <= field_last);
    end
  end

  // two-line window, byte-reversed so that the field's last byte shifts down to byte 0
  logic [127:0] first_line;
  logic [127:0] second_line;
  logic [255:0] reversed;
  logic [127:0] shifted;
  logic [127:0] masked;

  assign first_line = window_odd_first ? odd_data : even_data;
  assign second_line = window_odd_first ? even_data : odd_data;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      reversed[8 * position +: 8] = second_line[8 * (15 - position) +: 8];
      reversed[128 + 8 * position +: 8] = first_line[8 * (15 - position) +: 8];
    end
  end

  assign shifted = 128'(reversed >> {window_shift, 3'b000});

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      masked[8 * position +: 8] = shifted[8 * position +: 8] & {8{window_mask[position]}};
    end
  end

  // converter inputs
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= window_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= masked;
    out_length <= window_length;
    out_kind <= window_kind;
    out_scale <= window_scale;
    out_null <= window_null;
    out_error <= window_error;
    out_tag <= window_tag;
  end

endmodule

module crs_lane
  import crs_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_srst_n,
  input  logic [2:0]             lane_id,

  input  logic                   bus_valid,
  output logic                   bus_ready,
  input  logic [BUS_DATA_W-1:0]  bus_data,
  input  logic                   bus_first,
  input  logic                   bus_last,
  input  logic [5:0]             bus_bytes,
  input  logic [BUS_INFO_W-1:0]  bus_info,
  output logic                   bus_credit,

  output logic                   link_valid,
  input  logic                   link_ready,
  output logic [63:0]            link_data,
  output logic [LINK_USER_W-1:0] link_user,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [LANE_SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_W-1:0] scan_out
);

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_srst_n;
  end

  // configuration and status
  logic        enable;
  logic [7:0]  fields;
  logic [11:0] columns;
  logic        record_buffer_idle;
  logic        walker_idle;
  logic        writer_idle;
  logic        record_done;
  logic        error_bounds;
  logic        error_odo;
  logic        error_program;

  // record buffer to walker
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
  logic [127:0] even_data;
  logic [127:0] odd_data;

  // program store
  logic        walk_read;
  logic [6:0]  walk_index;
  logic [63:0] walk_descriptor;
  logic        program_access;
  logic        program_write;
  logic [6:0]  program_index;
  logic [63:0] program_write_data;
  logic [63:0] program_read_data;

  // walker issue
  logic        field_valid;
  logic        field_half;
  logic        field_read;
  logic [7:0]  field_even_line;
  logic [7:0]  field_odd_line;
  logic        field_half_done;
  logic        field_odd_first;
  logic [3:0]  field_offset;
  logic [3:0]  field_last;
  logic [2:0]  field_kind;
  logic [3:0]  field_scale;
  logic        field_null;
  logic        field_error;
  logic [15:0] field_tag;

  // extractor to converter
  logic         extract_valid;
  logic [127:0] extract_data;
  logic [4:0]   extract_length;
  logic [2:0]   extract_kind;
  logic [3:0]   extract_scale;
  logic         extract_null;
  logic         extract_error;
  logic [15:0]  extract_tag;

  // converter to walker and writer
  logic        convert_valid;
  logic [63:0] convert_value;
  logic        convert_null;
  logic        convert_error;
  logic [3:0]  convert_fault;
  // the batch end bit of the tag is not needed past the walker
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] convert_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // walker to writer
  logic        writer_room;
  logic        batch_valid;
  logic [5:0]  batch_records;
  logic [31:0] batch_first_seq;
  logic        batch_file_end;

  crs_record_buffer u_record_buffer (
    .core_clk               (core_clk),
    .core_srst_n            (reset_n),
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

  crs_program_store u_program_store (
    .core_clk        (core_clk),
    .walk_read       (walk_read),
    .walk_index      (walk_index),
    .walk_descriptor (walk_descriptor),
    .ring_access     (program_access),
    .ring_write      (program_write),
    .ring_index      (program_index),
    .ring_write_data (program_write_data),
    .ring_read_data  (program_read_data)
  );

  crs_field_walker u_field_walker (
    .core_clk               (core_clk),
    .core_srst_n            (reset_n),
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
    .core_srst_n     (reset_n),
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

  crs_decimal_converter #(
    .TAG_W         (16),
    .PROGRAM_CHECK (1'b0)
  ) u_decimal_converter (
    .core_clk    (core_clk),
    .core_srst_n (reset_n),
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

  crs_column_writer u_column_writer (
    .core_clk         (core_clk),
    .core_srst_n      (reset_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .columns          (columns),
    .batch_valid      (batch_valid),
    .batch_records    (batch_records),
    .batch_first_seq  (batch_first_seq),
    .batch_file_end   (batch_file_end),
    .token_valid      (convert_valid),
    .token_value      (convert_value),
    .token_null       (convert_null),
    .token_error      (convert_error),
    .token_column     (convert_tag[11:0]),
    .token_write      (convert_tag[12]),
    .token_record_end (convert_tag[13]),
    .writer_room      (writer_room),
    .writer_idle      (writer_idle),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_data        (link_data),
    .link_user        (link_user)
  );

  crs_ring_node u_ring_node (
    .core_clk              (core_clk),
    .core_srst_n           (reset_n),
    .scan_en               (scan_en),
    .lane_id               (lane_id),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .program_access        (program_access),
    .program_write         (program_write),
    .program_index         (program_index),
    .program_write_data    (program_write_data),
    .program_read_data     (program_read_data),
    .enable                (enable),
    .fields                (fields),
    .columns               (columns),
    .record_buffer_idle    (record_buffer_idle),
    .walker_idle           (walker_idle),
    .writer_idle           (writer_idle),
    .error_bounds          (error_bounds),
    .error_odo             (error_odo),
    .error_program         (error_program),
    .error_digit           (convert_valid && convert_fault[0]),
    .error_sign            (convert_valid && convert_fault[1]),
    .error_overflow        (convert_valid && convert_fault[2]),
    .error_program_convert (convert_valid && convert_fault[3]),
    .record_done           (record_done)
  );

endmodule

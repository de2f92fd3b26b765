`timescale 1ns / 10ps

module crs_program_check_tb;

  import crs_pkg::*;

  logic        core_clk = 1'b0;
  logic [63:0] descriptor = '0;
  logic [2:0]  kind;
  logic [3:0]  last;
  logic [3:0]  scale;

  assign kind = descriptor[DESC_KIND +: 3];
  assign last = descriptor[DESC_LENGTH +: 4];
  assign scale = descriptor[DESC_SCALE +: 4];

  // the walker's descriptor checks, held in reset
  /* verilator lint_off PINCONNECTEMPTY */
  crs_field_walker u_walker (
    .core_clk               (core_clk),
    .core_srst_n            (1'b0),
    .fields                 (8'd1),
    .columns                (12'd1),
    .record_valid           (1'b0),
    .record_take            (),
    .record_half            (1'b0),
    .record_start           ('0),
    .record_length          ('0),
    .record_batch_first     (1'b0),
    .record_batch_last      (1'b0),
    .record_batch_records   ('0),
    .record_batch_first_seq ('0),
    .record_batch_file_end  (1'b0),
    .walk_read              (),
    .walk_index             (),
    .walk_descriptor        (descriptor),
    .field_valid            (),
    .field_half             (),
    .field_read             (),
    .field_even_line        (),
    .field_odd_line         (),
    .field_half_done        (),
    .field_odd_first        (),
    .field_offset           (),
    .field_last             (),
    .field_kind             (),
    .field_scale            (),
    .field_null             (),
    .field_error            (),
    .field_tag              (),
    .count_valid            (1'b0),
    .count_value            ('0),
    .count_null             (1'b0),
    .count_tag              (1'b0),
    .writer_room            (1'b0),
    .batch_valid            (),
    .batch_records          (),
    .batch_first_seq        (),
    .batch_file_end         (),
    .record_done            (),
    .walker_idle            (),
    .error_bounds           (),
    .error_odo              (),
    .error_program          ()
  );

  // the converter's own check, on the kind, length and scale that reach it in the lane
  crs_decimal_converter #(
    .TAG_W (16)
  ) u_converter (
    .core_clk    (core_clk),
    .core_srst_n (1'b0),
    .in_valid    (1'b0),
    .in_data     ('0),
    .in_length   ({1'b0, last} + 5'd1),
    .in_kind     (kind),
    .in_scale    (scale),
    .in_null     (1'b0),
    .in_error    (1'b0),
    .in_tag      ('0),
    .out_valid   (),
    .out_value   (),
    .out_null    (),
    .out_error   (),
    .out_fault   (),
    .out_tag     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // every kind, length and scale
  // A field reaches the converter with a value only when the walker finds no fault in its
  // descriptor and it is no group, so the converter's check must find nothing in those.
  initial begin
    int walker_faults = 0;
    int passed = 0;
    int reached = 0;
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 16; l++) begin
        for (int s = 0; s < 16; s++) begin
          descriptor = '0;
          descriptor[DESC_KIND +: 3] = 3'(k);
          descriptor[DESC_LENGTH +: 4] = 4'(l);
          descriptor[DESC_SCALE +: 4] = 4'(s);
          #1;
          if (u_walker.store_fault) begin
            walker_faults++;
          end else if (!u_walker.store_group) begin
            passed++;
            if (u_converter.program_fault) begin
              reached++;
              $display("kind %0d, length %0d, scale %0d passes the walker and fails the converter",
                       k, l + 1, s);
            end
          end
        end
      end
    end
    $display("2048 descriptors: %0d faulted by the walker, %0d passed to the converter, %0d faulted there",
             walker_faults, passed, reached);
    if (reached != 0 || passed == 0 || walker_faults == 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

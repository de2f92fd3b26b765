module crs_ring_registers
  import crs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_srst_n,

  input  logic        decode,
  input  logic        access,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [13:0] write_data,
  output logic [2:0]  status,
  output logic [31:0] read_data,

  output logic        run,
  output logic        mode_rdw,
  output logic [13:0] reclen,

  input  logic        framer_idle,
  input  logic        gatherer_empty,
  input  logic        error_trunc,
  input  logic        error_rdw,
  input  logic        error_keep,
  input  logic        record_framed
);

  logic [2:0]  errors;
  logic [31:0] records;
  logic        record_seen;
  logic [2:0]  byte_full;
  logic [3:0]  byte_carry;
  logic        idle;
  logic        reclen_legal;
  logic        control_refused;
  logic        taken;
  logic [2:0]  errors_clear;
  logic        hit_control;
  logic        hit_reclen;
  logic        hit_status;
  logic        hit_errors;
  logic        hit_records;
  logic        hit_lanes;

  assign idle = !run && framer_idle && gatherer_empty;

  // MODE may not change while running, RUN may not rise in fixed mode on an illegal RECLEN
  assign control_refused = (run && (write_data[1] != mode_rdw))
                        || (write_data[0] && !write_data[1] && !reclen_legal);

  // decode one cycle ahead of the access
  always_ff @(posedge core_clk) begin
    if (decode) begin
      hit_control <= address == REG_CONTROL;
      hit_reclen <= address == REG_RECLEN;
      hit_status <= address == REG_STRIP_STATUS;
      hit_errors <= address == REG_STRIP_ERRORS;
      hit_records <= address == REG_STRIP_RECORDS;
      hit_lanes <= address == REG_LANES;
    end
  end

  always_comb begin
    read_data = ({32{hit_control}} & {30'd0, mode_rdw, run})
              | ({32{hit_reclen}} & {18'd0, reclen})
              | ({32{hit_status}} & {31'd0, idle})
              | ({32{hit_errors}} & {29'd0, errors})
              | ({32{hit_records}} & records)
              | ({32{hit_lanes}} & 32'(LANES));
    if (!(hit_control || hit_reclen || hit_status || hit_errors || hit_records || hit_lanes)) begin
      status = STATUS_NO_REGISTER;
    end else if (write && ((hit_control && control_refused) || (hit_reclen && run) || hit_status
                           || hit_records || hit_lanes)) begin
      status = STATUS_ERROR;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign taken = access && write && (status == STATUS_DONE);
  assign errors_clear = (taken && hit_errors) ? write_data[2:0] : 3'd0;

  // record count in bytes, each byte's carry from the full flags of the bytes below
  assign byte_carry[0] = record_seen;
  for (genvar i = 1; i < 4; i++) begin : g_carry
    assign byte_carry[i] = record_seen && (&byte_full[i-1:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      run <= 1'b0;
      mode_rdw <= 1'b0;
      reclen <= 14'd0;
      reclen_legal <= 1'b0;
      errors <= 3'd0;
      records <= 32'd0;
      record_seen <= 1'b0;
      byte_full <= 3'd0;
    end else begin
      if (taken && hit_control) begin
        run <= write_data[0];
        mode_rdw <= write_data[1];
      end
      if (taken && hit_reclen) begin
        reclen <= write_data;
        reclen_legal <= (write_data >= 14'd16) && (write_data <= 14'd8192);
      end
      errors <= (errors & ~errors_clear) | {error_keep, error_rdw, error_trunc};
      record_seen <= record_framed;
      for (int i = 0; i < 4; i++) begin
        records[8*i +: 8] <= records[8*i +: 8] + 8'(byte_carry[i]);
      end
      for (int i = 0; i < 3; i++) begin
        byte_full[i] <= byte_carry[i] ? (records[8*i +: 8] == 8'hfe) : (records[8*i +: 8] == 8'hff);
      end
    end
  end

endmodule

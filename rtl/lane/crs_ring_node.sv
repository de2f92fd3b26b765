module crs_ring_node
  import crs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        program_access,
  output logic        program_write,
  output logic [6:0]  program_index,
  output logic [63:0] program_write_data,
  input  logic [63:0] program_read_data,

  output logic        enable,
  output logic [7:0]  fields,
  output logic [11:0] columns,

  input  logic        record_buffer_idle,
  input  logic        walker_idle,
  input  logic        writer_idle,
  input  logic        error_bounds,
  input  logic        error_odo,
  input  logic        error_program,
  input  logic        error_digit,
  input  logic        error_sign,
  input  logic        error_overflow,
  input  logic        error_program_convert,
  input  logic        record_done
);

  // pin capture

  logic [2:0]  lane_id_q;
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge core_clk) begin
    lane_id_q <= lane_id;
    in_data <= ring_in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // request decode

  logic        request;
  logic        mine;
  logic        busy;
  logic        take;
  logic        pass;
  logic [63:0] pass_data;
  logic        is_write;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic        idle;
  logic        quiet;
  logic        is_program;
  logic        is_known;
  logic        is_read_only;
  logic        config_ok;
  logic [2:0]  status;
  logic        accepted;
  logic [31:0] register_data;
  logic [31:0] response_data;

  logic [5:0]  errors;
  logic [31:0] records;
  logic [31:0] held;

  assign request = in_data[RING_KIND +: 2] == KIND_REQUEST;
  assign mine = in_valid && request && (in_data[RING_UNIT +: 4] == ({1'b0, lane_id_q} + 4'd1));
  assign take = mine && !busy;
  assign pass = in_valid && !take;
  // a second request for this lane while one is pending goes on as busy, for a retry
  assign pass_data = mine ? {KIND_BUSY, in_data[RING_WRITE:0]} : in_data;

  assign is_write = in_data[RING_WRITE];
  assign address = in_data[RING_ADDRESS +: 10];
  assign write_data = in_data[RING_DATA +: 32];

  assign idle = record_buffer_idle && walker_idle && writer_idle;
  assign quiet = idle && !enable;
  assign is_program = address[9:8] == 2'd0;
  assign is_known = is_program || ((address >= REG_CONTROL) && (address <= REG_LANE_ID));
  assign is_read_only = (address == REG_LANE_STATUS) || (address == REG_LANE_RECORDS) || (address == REG_LANE_ID);
  assign config_ok = (fields != 8'd0) && (fields <= 8'd128) && (columns != 12'd0);

  always_comb begin
    if (!is_known) begin
      status = STATUS_NO_REGISTER;
    end else if (is_program && !quiet) begin
      status = STATUS_ERROR;
    end else if (is_write && is_read_only) begin
      status = STATUS_ERROR;
    end else if (is_write && ((address == REG_FIELDS) || (address == REG_COLUMNS)) && !quiet) begin
      status = STATUS_ERROR;
    end else if (is_write && (address == REG_CONTROL) && write_data[0] && !config_ok) begin
      status = STATUS_ERROR;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign accepted = take && (status == STATUS_DONE);

  always_comb begin
    case (address)
      REG_CONTROL: register_data = {31'd0, enable};
      REG_FIELDS: register_data = {24'd0, fields};
      REG_COLUMNS: register_data = {20'd0, columns};
      REG_LANE_STATUS: register_data = {30'd0, enable, idle};
      REG_LANE_ERRORS: register_data = {26'd0, errors};
      REG_LANE_RECORDS: register_data = records;
      REG_LANE_ID: register_data = {29'd0, lane_id_q};
      default: register_data = 32'd0;
    endcase
  end

  // program reads fill the data in later; refused reads return the request's data
  assign response_data = (!is_write && (status == STATUS_DONE) && !is_program) ? register_data : write_data;

  // registers

  logic config_clk;
  logic held_clk;
  logic records_clk;
  logic config_write;

  assign config_write = accepted && is_write
                        && ((address == REG_FIELDS) || (address == REG_COLUMNS));

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      enable <= 1'b0;
      errors <= 6'd0;
    end else begin
      if (accepted && is_write && (address == REG_CONTROL)) begin
        enable <= write_data[0];
      end
      for (int i = 0; i < 6; i++) begin
        if (accepted && is_write && (address == REG_LANE_ERRORS) && write_data[i]) begin
          errors[i] <= 1'b0;
        end
      end
      if (error_bounds) begin
        errors[0] <= 1'b1;
      end
      if (error_digit) begin
        errors[1] <= 1'b1;
      end
      if (error_sign) begin
        errors[2] <= 1'b1;
      end
      if (error_overflow) begin
        errors[3] <= 1'b1;
      end
      if (error_odo) begin
        errors[4] <= 1'b1;
      end
      if (error_program || error_program_convert) begin
        errors[5] <= 1'b1;
      end
    end
  end

  crs_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_write || !core_srst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_srst_n) begin
      fields <= 8'd0;
      columns <= 12'd0;
    end else if (address == REG_FIELDS) begin
      fields <= write_data[7:0];
    end else begin
      columns <= write_data[11:0];
    end
  end

  crs_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (accepted && is_write && is_program && !address[0]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= write_data;
  end

  crs_clock_gate u_records_gate (
    .clk         (core_clk),
    .enable      (record_done || !core_srst_n),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk) begin
    if (!core_srst_n) begin
      records <= 32'd0;
    end else begin
      records <= records + 32'd1;
    end
  end

  // response: held until a cycle without passing traffic

  logic [63:0] response;
  logic        response_valid;
  logic        response_waiting;
  logic        read_capture;
  logic        send;
  logic        response_clk;
  logic        out_clk;

  assign busy = response_valid;
  assign send = response_valid && !response_waiting && !pass;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      response_valid <= 1'b0;
      response_waiting <= 1'b0;
      program_access <= 1'b0;
      program_write <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      if (take) begin
        response_valid <= 1'b1;
      end else if (send) begin
        response_valid <= 1'b0;
      end
      if (take) begin
        response_waiting <= accepted && is_program && !is_write;
      end else if (read_capture) begin
        response_waiting <= 1'b0;
      end
      program_access <= accepted && is_program && (!is_write || address[0]);
      if (take) begin
        program_write <= is_write;
      end
      read_capture <= program_access && !program_write;
    end
  end

  crs_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (take || read_capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (take) begin
      response <= {KIND_RESPONSE, is_write, 4'd0, in_data[RING_TAG +: 4], in_data[RING_UNIT +: 4],
                   status, in_data[RING_ADDRESS+13:RING_ADDRESS], response_data};
    end else if (response[RING_ADDRESS]) begin
      response[RING_DATA +: 32] <= program_read_data[63:32];
    end else begin
      response[RING_DATA +: 32] <= program_read_data[31:0];
    end
  end

  // the request stays in the response register while the program store is accessed
  assign program_index = response[RING_ADDRESS+7:RING_ADDRESS+1];
  assign program_write_data = {response[RING_DATA +: 32], held};

  // output

  crs_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (pass || send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pass) begin
      ring_out_data <= pass_data;
    end else begin
      ring_out_data <= response;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || send;
    end
  end

endmodule

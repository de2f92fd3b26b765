`timescale 1ns/1ps

module crs_rates_tb #(
  parameter int LANES = 8
);

  localparam int USER_W = 67;
  localparam int POOL_MAX = 4096;
  localparam int BEAT_MAX = 2048;
  localparam int PROG_MAX = 1024;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rec_tvalid = 1'b0;
  wire rec_tready;
  logic [511:0] rec_tdata = '0;
  logic [63:0] rec_tkeep = '0;
  logic rec_tlast = 1'b0;
  wire col_tvalid;
  logic col_tready = 1'b1;
  wire [511:0] col_tdata;
  wire [63:0] col_tkeep;
  wire [8*USER_W-1:0] col_tuser;
  wire col_tlast;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic [4*LANES+4:0] scan_in = '0;
  wire [4*LANES+4:0] scan_out;

  crs_top #(.LANES(LANES)) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .rec_tlast      (rec_tlast),
    .col_tvalid     (col_tvalid),
    .col_tready     (col_tready),
    .col_tdata      (col_tdata),
    .col_tkeep      (col_tkeep),
    .col_tuser      (col_tuser),
    .col_tlast      (col_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [31:0] head [64];
  logic [511:0] pool [POOL_MAX];
  logic [111:0] beat_list [BEAT_MAX];
  logic [63:0] prog_list [PROG_MAX];

  string case_dir;
  longint cycle = 0;
  int errors = 0;
  longint words = 0;
  int tlasts = 0;

  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (col_tvalid && col_tready) begin
      for (int k = 0; k < 8; k++)
        if (col_tkeep[8 * k +: 8] == 8'hFF) begin
          words++;
          if (k >= LANES)
            errors++;
        end
      if (col_tlast)
        tlasts++;
    end
  end

  // record input at full rate
  bit in_active = 1'b0;
  int in_entry = 0;
  int in_entry_last = 0;
  int in_offset = 0;
  int taken = 0;
  int window_start = -1;
  int window_end = -1;
  longint cycle_start = 0;
  longint cycle_end = 0;

  always @(posedge core_clk) begin
    if (rec_tvalid && rec_tready) begin
      taken++;
      if (taken == window_start)
        cycle_start = cycle;
      if (taken == window_end)
        cycle_end = cycle;
      if (in_offset + 1 < int'(beat_list[in_entry][111:96])) begin
        in_offset++;
      end else begin
        in_entry++;
        in_offset = 0;
        if (in_entry > in_entry_last)
          in_active = 1'b0;
      end
    end
    if (in_active) begin
      logic [111:0] entry;
      bit final_beat;
      entry = beat_list[in_entry];
      final_beat = in_offset == int'(entry[111:96]) - 1;
      rec_tvalid <= 1'b1;
      rec_tdata <= pool[int'(entry[79:64]) + in_offset];
      rec_tkeep <= final_beat ? entry[63:0] : '1;
      rec_tlast <= final_beat ? entry[80] : 1'b0;
    end else begin
      rec_tvalid <= 1'b0;
    end
  end

  // a plain ring controller: one request at a time, retried while busy
  task automatic ring_write(int unit, int address, logic [31:0] data);
    logic [63:0] message;
    bit answered;
    message = '0;
    message[61] = 1'b1;
    message[52:49] = unit[3:0];
    message[41:32] = address[9:0];
    message[31:0] = data;
    answered = 1'b0;
    while (!answered) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= message;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      for (int wait_cycles = 0; wait_cycles < 2000 && !answered; wait_cycles++) begin
        @(posedge ring_clk);
        if (ring_out_valid && ring_out_data[63:62] == 2'd2)
          break;
        if (ring_out_valid && ring_out_data[63:62] == 2'd1) begin
          answered = 1'b1;
          if (ring_out_data[48:46] != 3'd0) begin
            $display("RATES FAIL: unit %0d address %h refused with status %0d", unit, address,
                     ring_out_data[48:46]);
            errors++;
          end
        end
      end
    end
  endtask

  function automatic int file_field(int index);
    return int'(head[16 + index]);
  endfunction

  initial begin
    int fields;
    int total = 0;
    real figure;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/workload";
    $readmemh({case_dir, "/head.hex"}, head);
    $readmemh({case_dir, "/prog.hex"}, prog_list);
    $readmemh({case_dir, "/pool.hex"}, pool);
    $readmemh({case_dir, "/beats.hex"}, beat_list);

    fork
      begin
        #3000000.0;
        $display("RATES FAIL: watchdog");
        $finish;
      end
    join_none

    #40.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    fields = file_field(3);
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < fields; i++) begin
        ring_write(k + 1, 2 * i, prog_list[file_field(2) + i][31:0]);
        ring_write(k + 1, 2 * i + 1, prog_list[file_field(2) + i][63:32]);
      end
      ring_write(k + 1, 'h101, fields);
      ring_write(k + 1, 'h102, file_field(4));
      ring_write(k + 1, 'h100, 1);
    end
    ring_write(0, 'h101, file_field(1));

    in_entry = file_field(5);
    in_entry_last = in_entry + file_field(6) - 1;
    for (int e = in_entry; e <= in_entry_last; e++)
      total += int'(beat_list[e][111:96]);
    window_start = total / 4;
    window_end = total * 7 / 8;
    in_active = 1'b1;
    ring_write(0, 'h100, 1);

    while ((in_active || words < longint'(file_field(14))) && cycle < 4000000)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (words != longint'(file_field(14)) || tlasts != 1) begin
      $display("RATES FAIL: %0d of %0d words, %0d file ends", words, file_field(14), tlasts);
      errors++;
    end
    if (errors != 0)
      $display("RATES FAIL: %0d errors", errors);
    if (cycle_end > cycle_start) begin
      figure = 64.0 * (window_end - window_start) / real'(cycle_end - cycle_start);
      $display("FIGURE bytes_per_cycle %0.2f", figure);
    end else begin
      $display("RATES FAIL: no measuring window");
      errors++;
    end
    if (errors == 0)
      $display("RATES PASS");
    $finish;
  end

endmodule

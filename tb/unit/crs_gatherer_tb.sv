`timescale 1ns / 1ps

module crs_gatherer_tb;

  import crs_pkg::*;

  parameter int LANES = 8;

  localparam int WORD_W = 64 + LINK_USER_W;
  localparam int WATCHDOG_NS = 200000;

  logic                              core_clk = 1'b0;
  logic                              core_srst_n = 1'b0;
  logic                              col_tready = 1'b0;
  logic [LANES-1:0]                  link_valid;
  logic [LANES-1:0]                  link_ready;
  logic [LANES-1:0][63:0]            link_data;
  logic [LANES-1:0][LINK_USER_W-1:0] link_user;
  logic                              col_tvalid;
  logic [511:0]                      col_tdata;
  logic [63:0]                       col_tkeep;
  logic [8*LINK_USER_W-1:0]          col_tuser;
  logic                              col_tlast;
  logic                              empty;

  always #0.5 core_clk = ~core_clk;

  crs_gatherer #(.LANES(LANES)) u_dut (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .scan_en     (1'b0),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_data   (link_data),
    .link_user   (link_user),
    .col_tvalid  (col_tvalid),
    .col_tready  (col_tready),
    .col_tdata   (col_tdata),
    .col_tkeep   (col_tkeep),
    .col_tuser   (col_tuser),
    .col_tlast   (col_tlast),
    .empty       (empty)
  );

  int errors = 0;
  bit sending = 1'b0;
  int send_percent [LANES];
  int ready_percent = 100;
  // sized for eight lanes: the simulator mis-indexes arrays of queues of other sizes
  logic [WORD_W-1:0] expected [8][$];
  longint sent_words = 0;
  longint all_words = 0;
  longint taken_words = 0;
  int taken [LANES];

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // lane models, sending only when the captured link_ready of the cycle before was high
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic ready_seen;

    always @(posedge core_clk) begin
      if (!core_srst_n) begin
        ready_seen <= 1'b0;
        link_valid[k] <= 1'b0;
      end else begin
        ready_seen <= link_ready[k];
        if (ready_seen && sending && ($urandom_range(99) < send_percent[k])) begin
          logic [WORD_W-1:0] word;
          word = {$urandom, $urandom, $urandom, $urandom, $urandom};
          word[64+USER_FILE_END] = ($urandom_range(15) == 0);
          link_valid[k] <= 1'b1;
          link_data[k] <= word[63:0];
          link_user[k] <= word[64 +: LINK_USER_W];
          expected[k].push_back(word);
          sent_words++;
          all_words++;
        end else begin
          link_valid[k] <= 1'b0;
          link_data[k] <= {$urandom, $urandom};
          link_user[k] <= {$urandom, $urandom, $urandom};
        end
      end
    end
  end

  always @(negedge core_clk) begin
    col_tready <= ($urandom_range(99) < ready_percent);
  end

  // scoreboard
  logic                     stalled = 1'b0;
  logic [512+64+536+1-1:0]  stalled_beat;
  logic                     was_reset = 1'b1;
  logic                     beat_seen = 1'b0;
  logic [1:0]               words_seen = 2'b00;

  always @(posedge core_clk) begin
    if (core_srst_n) begin
      if (stalled) begin
        if (!col_tvalid || {col_tdata, col_tkeep, col_tuser, col_tlast} != stalled_beat) begin
          fail("beat changed while stalled");
        end
      end
      stalled <= col_tvalid && !col_tready;
      stalled_beat <= {col_tdata, col_tkeep, col_tuser, col_tlast};
      if ((beat_seen || words_seen[1]) && empty) begin
        fail("empty while a word was held");
      end
      beat_seen <= col_tvalid;
      words_seen <= {words_seen[0], |link_valid};

      if (col_tvalid && col_tready) begin
        logic any;
        logic last;
        any = 1'b0;
        last = 1'b0;
        for (int k = 0; k < 8; k++) begin
          logic [7:0] keep;
          logic [WORD_W-1:0] got;
          keep = col_tkeep[8*k +: 8];
          got = {col_tuser[LINK_USER_W*k +: LINK_USER_W], col_tdata[64*k +: 64]};
          if (keep == 8'hff) begin
            any = 1'b1;
            if (k >= LANES) begin
              fail($sformatf("slot %0d above LANES holds a word", k));
            end else if (expected[k].size() == 0) begin
              fail($sformatf("slot %0d: word never sent", k));
            end else begin
              logic [WORD_W-1:0] want;
              want = expected[k].pop_front();
              if (got != want) begin
                fail($sformatf("slot %0d: got %h want %h", k, got, want));
              end
              last |= want[64+USER_FILE_END];
              taken[k]++;
              taken_words++;
            end
          end else if (keep != 8'h00) begin
            fail($sformatf("slot %0d: partial keep %h", k, keep));
          end else if (got != '0) begin
            fail($sformatf("slot %0d: empty slot not zero", k));
          end
        end
        if (!any) begin
          fail("beat without a word");
        end
        if (col_tlast != last) begin
          fail("col_tlast does not match the file_end flags");
        end
      end
    end else begin
      stalled <= 1'b0;
      beat_seen <= 1'b0;
      words_seen <= 2'b00;
      if (was_reset && (col_tvalid || (|link_ready))) begin
        fail("col_tvalid or link_ready high in reset");
      end
    end
    was_reset <= !core_srst_n;
  end

  // stimulus changes away from the rising edge
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic all_lanes(input int percent);
    for (int k = 0; k < LANES; k++) begin
      send_percent[k] = percent;
    end
  endtask

  task automatic drain();
    int left;
    sending = 1'b0;
    ready_percent = 60;
    left = 2000;
    while (left > 0 && (taken_words != sent_words || !empty)) begin
      cycles(1);
      left--;
    end
    if (taken_words != sent_words) begin
      fail($sformatf("%0d words sent, %0d taken", sent_words, taken_words));
    end
    if (!empty || col_tvalid) begin
      fail("not empty after the drain");
    end
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    all_lanes(100);
    cycles(20);
    core_srst_n = 1'b1;

    // full rate
    sending = 1'b1;
    ready_percent = 100;
    cycles(500);
    for (int k = 0; k < LANES; k++) begin
      taken[k] = 0;
    end
    cycles(2000);
    for (int k = 0; k < LANES; k++) begin
      if (taken[k] != 2000) begin
        fail($sformatf("lane %0d: %0d words in 2000 cycles at full rate", k, taken[k]));
      end
    end

    // random back-pressure and lane rates
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < LANES; k++) begin
        send_percent[k] = $urandom_range(100, 5);
      end
      ready_percent = $urandom_range(100, 10);
      cycles(2000);
    end

    // long stall with every lane pushing
    all_lanes(100);
    ready_percent = 0;
    cycles(300);
    if (|link_ready) begin
      fail("link_ready high during a long stall");
    end
    ready_percent = 100;
    cycles(300);
    drain();

    // reset in mid-traffic drops everything held
    sending = 1'b1;
    ready_percent = 50;
    cycles(777);
    core_srst_n = 1'b0;
    cycles(40);
    for (int k = 0; k < LANES; k++) begin
      expected[k].delete();
    end
    sent_words = 0;
    taken_words = 0;
    if (!empty) begin
      fail("not empty in reset");
    end
    core_srst_n = 1'b1;
    cycles(3000);
    drain();

    $display("%0d words through %0d lanes, %0t", all_words, LANES, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

module crs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage;
  logic settled;

  // only this stage has an asynchronous reset
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    settled <= stage;
  end

  // the raw reset asserts the output at once, release waits for the second flop
  assign reset_out_n = reset_in_n & (settled | scan_mode);

endmodule

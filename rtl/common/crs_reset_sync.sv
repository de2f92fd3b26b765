module crs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage;
  logic settled;
  logic functional;

  // only this stage has an asynchronous reset; the output is the second flop alone, so the raw
  // reset reaches the logic behind it only through two edges of its clock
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

  // scan bypass
  // the multiplexer is built of instantiated cells that synthesis keeps, so that the functional
  // mode's case analysis on scan_mode blocks the raw reset at this one gate; written as logic, it
  // was merged into the gates behind it, where the raw reset kept a path to their flops
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_bypass_select (
    .A (scan_mode),
    .Y (functional)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (functional),
    .B2 (settled),
    .Y  (reset_out_n)
  );

endmodule

module crs_program_store (
  input  logic        core_clk,
  input  logic        walk_read,
  input  logic [6:0]  walk_index,
  output logic [63:0] walk_descriptor,
  input  logic        ring_access,
  input  logic        ring_write,
  input  logic [6:0]  ring_index,
  input  logic [63:0] ring_write_data,
  output logic [63:0] ring_read_data
);

  logic [63:0] read_data;

  // the ring port wins a shared cycle
  crs_sram_128x64 u_store (
    .clk        (core_clk),
    .enable     (ring_access | walk_read),
    .write      (ring_access & ring_write),
    .address    (ring_access ? ring_index : walk_index),
    .write_data (ring_write_data),
    .read_data  (read_data)
  );

  assign walk_descriptor = read_data;
  assign ring_read_data = read_data;

endmodule

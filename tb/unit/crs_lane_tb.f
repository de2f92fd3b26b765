rtl/common/crs_pkg.sv
rtl/common/crs_clock_gate.sv
rtl/common/crs_sram_256x64.sv
rtl/common/crs_sram_256x128.sv
rtl/common/crs_sram_128x64.sv
sim/cells/ICGx2_ASAP7_75t_L.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram7_128x64.v
rtl/lane/crs_record_buffer.sv
rtl/lane/crs_program_store.sv
rtl/lane/crs_field_walker.sv
rtl/lane/crs_extractor.sv
rtl/lane/crs_decimal_converter.sv
rtl/lane/crs_column_writer.sv
rtl/lane/crs_ring_node.sv
rtl/lane/crs_lane.sv
tb/unit/crs_lane_tb.sv

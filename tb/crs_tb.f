rtl/common/crs_pkg.sv
rtl/common/crs_clock_gate.sv
rtl/common/crs_reset_sync.sv
rtl/common/crs_sram_128x64.sv
rtl/common/crs_sram_256x128.sv
rtl/common/crs_sram_256x64.sv
rtl/common/crs_sync.sv
rtl/lane/crs_column_writer.sv
rtl/lane/crs_decimal_converter.sv
rtl/lane/crs_extractor.sv
rtl/lane/crs_field_walker.sv
rtl/lane/crs_lane.sv
rtl/lane/crs_program_store.sv
rtl/lane/crs_record_buffer.sv
rtl/lane/crs_ring_node.sv
rtl/top/crs_bus_slice.sv
rtl/top/crs_framer.sv
rtl/top/crs_framer_side.sv
rtl/top/crs_gatherer.sv
rtl/top/crs_ring_master.sv
rtl/top/crs_ring_registers.sv
rtl/top/crs_ring_stop.sv
rtl/top/crs_top.sv
sim/macros/fakeram7_128x64.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/INVx1_ASAP7_75t_L.v
sim/cells/AO22x1_ASAP7_75t_L.v
tb/crs_tb.sv

rtl/common/crs_pkg.sv
rtl/common/crs_sram_256x128.sv
rtl/common/crs_sram_128x64.sv
sim/macros/fakeram_256x128.v
sim/macros/fakeram7_128x64.v
rtl/lane/crs_record_buffer.sv
rtl/lane/crs_program_store.sv
rtl/lane/crs_field_walker.sv
rtl/lane/crs_extractor.sv
rtl/lane/crs_decimal_converter.sv
tb/unit/crs_walker_tb.sv

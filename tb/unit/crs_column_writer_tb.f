rtl/common/crs_pkg.sv
rtl/common/crs_clock_gate.sv
rtl/common/crs_sram_256x64.sv
sim/cells/ICGx2_ASAP7_75t_L.v
sim/macros/fakeram_256x64.v
rtl/lane/crs_column_writer.sv
tb/unit/crs_column_writer_tb.sv

rtl/common/crs_pkg.sv
rtl/common/crs_clock_gate.sv
sim/cells/ICGx2_ASAP7_75t_L.v
rtl/top/crs_framer_side.sv
rtl/top/crs_framer.sv
rtl/top/crs_bus_slice.sv
tb/unit/crs_framer_tb.sv

rtl/common/crs_pkg.sv
rtl/common/crs_clock_gate.sv
sim/cells/ICGx2_ASAP7_75t_L.v
rtl/top/crs_gatherer.sv
tb/unit/crs_gatherer_tb.sv

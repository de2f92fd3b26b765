rtl/common/crs_pkg.sv
rtl/common/crs_sync.sv
rtl/common/crs_reset_sync.sv
sim/cells/INVx1_ASAP7_75t_L.v
sim/cells/AO22x1_ASAP7_75t_L.v
rtl/top/crs_ring_stop.sv
rtl/top/crs_ring_registers.sv
rtl/top/crs_ring_master.sv
tb/unit/crs_ring_tb.sv

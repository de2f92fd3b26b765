# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the memories have a typical view only and take 10 %
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan held off
# the flow leaves scan_en and scan_mode free (SCAN_FREE) so that shift paths get hold repair
if {![info exists ::env(SCAN_FREE)]} {
  # scan shift off in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizer bypass off in the functional mode
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # free in the flow, scan_en and scan_mode change at most at the shift rate of ten core cycles
  set_multicycle_path 10 -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
  # their hold check stays at the launching edge
  set_multicycle_path 9 -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# the ring passes from lane to lane over a whole partition, about 150 um of M6 or M7 with no
# repeater between the pins, so the ring outputs drive that wire
set_load 30 [get_ports ring_out_*]

# lane bus, link, ring and scan
# the top's flop and up to 500 um of buffered wire take 400 ps of each 1000 ps edge budget
set outside [list -clock core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

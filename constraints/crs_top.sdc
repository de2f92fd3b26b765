source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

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
  # toward the ring clock's registers they count against one ring cycle in the shift mode alone, so the flow keeps only their hold check here
  set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
  # with scan_mode free the raw resets would pass the synchronizers' bypass gates into the logic;
  # they do so only in scan mode, in which the shift mode holds both resets inactive, so the flow
  # times the functional reset paths alone, as sign-off's two modes do
  set_disable_timing -from A2 -to Y [get_cells -hierarchical *u_bypass]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# record input and column output
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {rec_tvalid rec_tdata* rec_tkeep* rec_tlast col_tready}]
set stream_outputs [get_ports {rec_tready col_tvalid col_tdata* col_tkeep* col_tuser* col_tlast}]
# the flow's tree stage names in STRIP_HOLD_ADVANCE how much earlier the strip's mean arrival, the
# lanes' registers included, comes at FF than the reference here; flat timing of the strip counts
# the budgets from there, so the flow repairs the inputs' hold against it
set hold_advance [expr {[info exists ::env(STRIP_HOLD_ADVANCE)] ? $::env(STRIP_HOLD_ADVANCE) : 0}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min [expr {-$hold_advance}] $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan
# bits 0 to 4*LANES+3 are core_clk chains, the last bit is the ring_clk chain
set ring_bit [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set bit 0} {$bit < $ring_bit} {incr bit} {
  lappend core_scan_inputs [get_ports scan_in\[$bit\]]
  lappend core_scan_outputs [get_ports scan_out\[$bit\]]
}
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min [expr {-$hold_advance}] $core_scan_inputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports [list ring_in_valid ring_in_data* scan_in\[$ring_bit\]]]
set ring_outputs [get_ports [list ring_out_valid ring_out_data* scan_out\[$ring_bit\]]]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# lane outputs held low
# a batch of at most 512 bytes holds at most 32 records, so a chunk's record count never reaches
# link_user bit 43; the lane ties link_user[45:43] low, its view gives them no arc, and the
# gatherer's flops that take them hold a constant
set lanes [get_cells -filter "ref_name == crs_lane"]
foreach bit {43 44 45} {
  set_case_analysis 0 [get_pins -of_objects $lanes -filter "name == link_user\[$bit\]"]
}

# resets
# the delays only give the reset paths a start; the bound below replaces them
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# the raw resets are asynchronous and reach both domains' synchronizers and their output gates, so their paths are bounded, not timed to a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring crossing
# the toggles pass a two-flop synchronizer and the held words wait two receiving cycles behind them, so each register path between the unrelated clocks is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
# the held words are taken only after their toggle has been synchronized, so no hold relation exists
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock core_clk]
# the acknowledge toggle and the held answer cross the other way under the same bound
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]
# the ring stop takes the held answer only after the acknowledge toggle has been synchronized
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock ring_clk]

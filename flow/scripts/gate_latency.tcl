# clock gates ahead of their registers
# before the tree every clock pin sees the ideal clock, but on the routed tree a gate's clock pin
# lies GATE_CLOCK_ADVANCE ps ahead of its registers' (the median over the level's gates), so its
# enable check has that much less time than placement would see. the registers' own clock pins
# are held at zero, since a latency on a pin reaches every clock pin behind it; cts_pre.tcl takes
# both off again, because the tree's propagated clocks would add them
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]
if {![llength $gate_pins]} { error "gate_latency: no clock gate found" }
set_clock_latency [expr {-$::env(GATE_CLOCK_ADVANCE)}] $gate_pins
set_clock_latency 0 [all_registers -clock_pins]
puts "gate_latency: [llength $gate_pins] clock gate pins $::env(GATE_CLOCK_ADVANCE) ps ahead of the ideal clock"

# ideal clock latencies of placement off
# before the memories leave the clock net, so that their clock pins are still found
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set macro_pins {}
foreach cell [get_cells -quiet -filter "is_macro"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend macro_pins $pin }
  }
}
unset_clock_latency [concat $gate_pins [all_registers -clock_pins] $macro_pins]
unset_clock_latency [get_clocks core_clk]

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked well before the
# flops; their clock pins are taken off here and hung on the register tree after it is built
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_DETACH_MASTERS) [[$inst getMaster] getName]]} continue
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} continue
  lappend ::memory_clocks [list $inst [$net getName]]
  $term disconnect
}
puts "cts: [llength $::memory_clocks] memory clock pins detached"

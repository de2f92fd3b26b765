# ideal clock latencies of placement
# every core clock sink is held at the routed tree's mean insertion delay at SS, a clock gate's
# clock pin GATE_CLOCK_ADVANCE ahead of it (the median over the level's gates), and a hardened
# block's clock pin at the routed tree's mean arrival there. a pin's latency reaches every clock
# pin behind it, so each sink gets its own; cts_pre.tcl takes them all off again, because the
# tree's propagated clocks would add them. the values are derived from the level's last routed
# layout (margins.mk). a sink's -min and -max latencies would be its early and late edges in every
# corner, not its FF and SS values, so each sink has one, and placement's hold repair sets the FF
# values (the _FAST variables) for its own step with ::latency_corner fast
set suffix ""
if {[info exists ::latency_corner] && $::latency_corner eq "fast"} {
  set suffix _FAST
}
set insertion $::env(CLOCK_INSERTION_DELAY$suffix)
set core_clock [get_clocks core_clk]

# port budgets
# after the tree the ports count from a register near the mean arrival (at_mean_arrival), and the
# registers that take the inputs lie on either side of it. the clock's own latency, which an ideal
# clock adds to port delays, moves the ports' early edge PORT_HOLD_SKEW ahead of the sinks and
# their late edge PORT_SETUP_SKEW behind them, so placement repairs the input hold paths that the
# tree stage would otherwise repair
set_clock_latency -min [expr {$insertion - $::env(PORT_HOLD_SKEW)}] $core_clock
set_clock_latency -max [expr {$insertion + $::env(PORT_SETUP_SKEW)}] $core_clock

# registers and memories
set_clock_latency 0 [all_registers -clock_pins]
set sinks [all_registers -clock core_clk -clock_pins]
set_clock_latency $insertion $sinks

# hardened blocks
# the top's tree reaches a block's clock pin ahead of the registers by the block's own insertion
# delay, which the block's timing view holds
set blocks 0
if {[info exists ::env(BLOCK_CLOCK_LATENCY$suffix)]} {
  foreach {master latency} $::env(BLOCK_CLOCK_LATENCY$suffix) {
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set_clock_latency $latency $pin
        incr blocks
      }
    }
  }
}

# clock gates
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]
if {![llength $gate_pins]} { error "gate_latency: no clock gate found" }
set advance $::env(GATE_CLOCK_ADVANCE$suffix)
set_clock_latency [expr {$insertion - $advance}] $gate_pins
puts "gate_latency: [llength $sinks] sinks at $insertion ps, $blocks block clock pins,\
  [llength $gate_pins] clock gate pins $advance ps ahead"

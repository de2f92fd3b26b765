# memory clock pins on the register tree
# each memory takes the leaf net nearest to its clock pin among those that buffers alone drive from
# its former clock net, so that no clock gate stands between them
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops [lsearch -all -glob [lmap sink [$net getITerms] { [[$sink getInst] getMaster] getName }] SDF*]
  if {[llength $flops]} { lappend leaves [list $net [[tree_root $net] getName] [[$driver getInst] getLocation]] }
}

foreach entry $::memory_clocks {
  lassign $entry inst root
  set term [$inst findITerm clk]
  lassign [$term getAvgXY] found x y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_root location
    if {$leaf_root ne $root} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf of $root for [$inst getName]" }
  $term connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# scan chains along the tree
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
}

# timing after the tree
# port budgets count from the tree's mean arrival, so the constraints are read again now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

proc clock_pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# hardened blocks against each other
# the tree leaves the blocks' clock pins some 30 ps apart at SS, which adds in full to the skew
# across the hierarchy; each earlier block gets BLOCK_CLOCK_DELAY_CELL buffers at its clock pin
# until it lies within half a buffer of the latest block
if {[info exists ::env(BLOCK_CLOCK_DELAY_CELL)]} {
  set block_master [lindex $::env(BLOCK_REGISTER_LATENCY) 0]
  set block_pins {}
  foreach cell [get_cells -filter "ref_name == $block_master"] {
    lappend block_pins [get_pins -of_objects $cell -filter "name == core_clk"]
  }
  set arrivals {}
  foreach pin $block_pins {
    lappend arrivals [list $pin [clock_pin_arrival $pin slow]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set latest [lindex $arrivals end 1]
  # the earliest block takes the first buffer, which measures the step that the others are held to
  set step [expr {$latest - [lindex $arrivals 0 1]}]
  foreach entry $arrivals {
    lassign $entry pin arrival
    set added 0
    while {$latest - $arrival > $step / 2.0 && $added < 8} {
      set term [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] findITerm core_clk]
      lassign [$term getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $::env(BLOCK_CLOCK_DELAY_CELL) -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name block_clock_delay]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set later [clock_pin_arrival $pin slow]
      set step [expr {$later - $arrival}]
      set arrival $later
      incr added
    }
    puts [format "cts: %s %d delay buffers, %.1f ps before the latest block at SS" [get_full_name $pin] $added \
      [expr {$latest - $arrival}]]
  }
}

# strip's mean arrival
# flat timing takes the inputs' reference from the mean over every register of the strip; a
# hardened block's registers count as BLOCK_REGISTER_LATENCY (master, registers, mean latency at SS
# and FF on its routed layout) after the arrival at its clock pin
if {[info exists ::env(BLOCK_REGISTER_LATENCY)]} {
  lassign $::env(BLOCK_REGISTER_LATENCY) block_master block_registers block_slow block_fast
  set block_latency [dict create slow $block_slow fast $block_fast]
  set reference [lindex [at_mean_arrival core_clk] end]
  set clock_pins [list $reference]
  foreach cell [get_cells -filter "ref_name == $block_master"] {
    lappend clock_pins [get_pins -of_objects $cell -filter "name == core_clk"]
  }
  set own 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} { incr own }
  }
  set advance {}
  foreach corner {slow fast} {
    set latencies [lmap pin $clock_pins { clock_pin_arrival $pin $corner }]
    set total [expr {$own * [mean_clock_arrival core_clk $corner]}]
    foreach latency [lrange $latencies 1 end] {
      set total [expr {$total + $block_registers * ($latency + [dict get $block_latency $corner])}]
    }
    set count [expr {$own + $block_registers * ([llength $latencies] - 1)}]
    set mean [expr {$total / $count}]
    dict set advance $corner [expr {[lindex $latencies 0] - $mean}]
    puts [format "cts: %s strip mean arrival %.1f ps over %d registers, %.1f ps before the reference %s" \
      $corner $mean $count [dict get $advance $corner] [get_full_name $reference]]
  }
  set ::env(STRIP_HOLD_ADVANCE) [format %.1f [expr {max(0.0, [dict get $advance fast])}]]
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
}
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
source $::env(FLOW_SCRIPTS)/slvt_cap.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

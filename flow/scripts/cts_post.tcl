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

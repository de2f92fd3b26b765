# scan settings shared by the stitch and the reorder
set block [ord::get_db_block]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

# walks between blocks
# with SCAN_BETWEEN_BLOCKS each band is walked one stretch between placed blocks at a time, from
# west to east, so that a chain crosses each block once a band, not once a row
set edges {}
if {[info exists ::env(SCAN_BETWEEN_BLOCKS)] && $::env(SCAN_BETWEEN_BLOCKS)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  set edges [lsort -integer $edges]
}

# long hops
# SCAN_HOP_BUFFER holds {master length}: a hop longer than length um is driven by a buffer beside
# the flop that launches it, so that the scan wire does not load that flop's functional output
set hop_master {}
set hop_limit 0
if {[info exists ::env(SCAN_HOP_BUFFER)]} {
  lassign $::env(SCAN_HOP_BUFFER) hop_name hop_length
  set hop_master [[ord::get_db] findMaster $hop_name]
  if {$hop_master eq "NULL"} { error "scan: no master $hop_name" }
  set hop_limit [expr {round($hop_length * 1000)}]
}

proc stretch_of {x edges} {
  set index 0
  foreach edge $edges {
    if {$x >= $edge} { incr index }
  }
  return $index
}

# a buffer at x y that takes net and drives a new net, NAME_net
proc scan_buffer {master name x y net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $net }
  }
  set output [odb::dbNet_create $block ${name}_net]
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} { $term connect $output }
  }
  return [list $buffer $output]
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $term connect $net
  }
  return $net
}

# synchronizer stages
# the second stage takes the first one's output through an inverter, as the flops have QN only
proc sync_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc sync_second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set reader [$term getInst]
      set master [[$reader getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "D" && [string match SDF* $master]} { return $reader }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} { lappend nets [[$reader findITerm Y] getNet] }
    }
  }
  return {}
}

# chain file
# one line a chain: its scan bit, its clock and its flops from scan_in on; the scan shift check
# holds the netlist's chains to it
proc write_chain_file {chains} {
  set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach chain $chains {
    lassign $chain bit clock flops
    puts $file [join [list $bit $clock {*}$flops]]
  }
  close $file
  puts "scan: chain file $::env(REPORTS_DIR)/scan_chains.txt"
}

# scan chains by location
# SCAN_CHAINS holds {clock chains first_bit} for each clock: its scan flops are cut into that many
# horizontal bands of equal count, each walked in rows of SCAN_ROW_PITCH um, alternately east and
# west, from the end nearest the scan pins. chain k runs from scan_in[first_bit + k] to
# scan_out[first_bit + k]; a negative first_bit counts from the end of the scan bus. A
# synchronizer's first stage (SCAN_SYNC_FIRST) is followed by the flop that it feeds, so that its
# output reaches nothing but the second stage
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [expr {round($::env(SCAN_ROW_PITCH) * 1000)}]
set pins_west [expr {[info exists ::env(SCAN_PINS_EAST)] ? 0 : 1}]
source $::env(FLOW_SCRIPTS)/scan_common.tcl

set hops 0
set port_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$port_master eq "NULL"} { error "scan: no master $::env(SCAN_PORT_BUFFER)" }
set core [$block getCoreArea]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "scan: no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

set stitched 0
set report {}
set chains {}
set scan_bits [llength [get_ports scan_in*]]
foreach chain_set $::env(SCAN_CHAINS) {
  lassign $chain_set clock count first
  if {$first < 0} { set first [expr {$scan_bits + $first}] }

  # flops of the clock
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $count} { error "scan: $total flops on $clock for $count chains" }

  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]

    # serpentine through the band
    set rows {}
    foreach flop $band {
      set stretch [stretch_of [lindex $flop 1] $edges]
      dict lappend rows [expr {$stretch * 100000 + [lindex $flop 2] / $pitch}] $flop
    }
    set order {}
    set west_first $pins_west
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 1 [dict get $rows $row]]
      if {!$west_first} { set line [lreverse $line] }
      lappend order {*}[lmap flop $line { lindex $flop 0 }]
      set west_first [expr {!$west_first}]
    }

    # synchronizer second stages behind their first
    foreach inst $order {
      if {![sync_first_stage $inst $sync_first]} continue
      set next [sync_second_stage $inst]
      if {$next eq "" || $next ni $order} { error "scan: [$inst getName] feeds no flop of its chain" }
      set order [lsearch -all -inline -not -exact $order $next]
      set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
    }
    if {[sync_first_stage [lindex $order end] $sync_first]} {
      error "scan: chain $clock/$k would end on a synchronizer's first stage"
    }

    # stitch
    set bit [expr {$first + $k}]
    set net [port_net scan_in\[$bit\]]
    set previous {}
    foreach inst $order {
      if {$previous ne "" && $hop_limit > 0} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $hop_limit} {
          lassign [scan_buffer $hop_master scan_hop_[incr hops] $x0 $y0 $net] buffer net
        }
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set previous $inst
    }
    # port buffer
    # the last flop also drives functional logic, so the port gets a buffer of its own at the
    # pin, which repair keeps; it had removed the flow's port buffer there and left the flop on
    # the port. the wire from the flop to the buffer stays free for repair
    set out [$block findBTerm scan_out\[$bit\]]
    set pin [[lindex [$out getBPins] 0] getBBox]
    set x0 [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y0 [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    lassign [scan_buffer $port_master scan_out_buffer_$bit $x0 $y0 $net] buffer net
    $buffer setDoNotTouch 1

    set tie [$out getNet]
    if {$tie ne "NULL"} {
      $out disconnect
      $tie rename scan_out_tie_$bit
    }
    $out connect $net
    incr stitched [llength $order]
    lappend chains [list $bit $clock [lmap inst $order { $inst getName }]]
    lappend report [format "scan: chain %d on %s, %d flops, %s to %s" $bit $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# ties and port buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set net [$term getNet] }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}

puts [join $report \n]
write_chain_file $chains
puts "scan: $stitched flops stitched, $hops long hops buffered, $removed unloaded ties and buffers removed"

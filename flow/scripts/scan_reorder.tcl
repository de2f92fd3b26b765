# scan chains along the clock tree
# a chain keeps its flops, its two ends and the port paths that placement repaired for them; only
# the order between the ends follows the tree, so that a hop shares as much clock path as it can
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/scan_common.tcl

# clock nets from the root down to net, through buffers, inverters and clock gates
proc clock_path {net} {
  set path [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

proc box_distance {flops x y} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {$dx + $dy}]
}

# the flops of one leaf, each time the nearest to the last one
# rows of SCAN_ROW_PITCH zigzag through the sparse leaves of gated clocks, whose few flops can
# stand 40 um apart, so the walk goes by distance instead
proc leaf_order {flops first last x y} {
  set order [lsearch -all -inline -index 0 -exact $flops $first]
  if {[llength $order]} { lassign [lindex $order 0] - x y }
  set rest [lsearch -all -inline -not -index 0 -exact $flops $first]
  set rest [lsearch -all -inline -not -index 0 -exact $rest $last]
  while {[llength $rest]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $rest {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $rest $best]
    lappend order $flop
    lassign $flop - x y
    set rest [lreplace $rest $best $best]
  }
  lappend order {*}[lsearch -all -inline -index 0 -exact $flops $last]
  return $order
}

# flops below a tree node, branch by branch
# flops are {inst x y clock_path}; the branches of the chain's ends go first and last
proc tree_order {flops depth first last x y} {
  set branches {}
  foreach flop $flops {
    dict lappend branches [lindex $flop 3 $depth] $flop
  }
  set head {}
  set tail {}
  set pending {}
  dict for {key members} $branches {
    set insts [lmap flop $members { lindex $flop 0 }]
    if {$first in $insts} {
      set head [list $key]
    } elseif {$last in $insts} {
      set tail [list $key]
    } else {
      lappend pending $key
    }
  }

  set order {}
  while {1} {
    if {[llength $head]} {
      set key [lindex $head 0]
      set head {}
    } elseif {[llength $pending]} {
      set best 1e18
      foreach candidate $pending {
        set distance [box_distance [dict get $branches $candidate] $x $y]
        if {$distance < $best} {
          set key $candidate
          set best $distance
        }
      }
      set pending [lsearch -all -inline -not -exact $pending $key]
    } elseif {[llength $tail]} {
      set key [lindex $tail 0]
      set tail {}
    } else {
      break
    }
    set members [dict get $branches $key]
    if {$key eq ""} {
      set part [leaf_order $members $first $last $x $y]
    } else {
      set part [tree_order $members [expr {$depth + 1}] $first $last $x $y]
    }
    lappend order {*}$part
    lassign [lindex $part end] - x y
  }
  return $order
}

set stitched 0
set removed 0
set removed_kinds {hold 0 buffer 0 inverter 0}
set hops 0
set longest 0
set synchronizers 0
set shared_before 0
set shared_after 0
set report {}
set chains {}
set scan_bits [llength [get_ports scan_in*]]
foreach chain_set $::env(SCAN_CHAINS) {
  lassign $chain_set clock count first_bit
  if {$first_bit < 0} { set first_bit [expr {$scan_bits + $first_bit}] }

  for {set k 0} {$k < $count} {incr k} {
    set bit [expr {$first_bit + $k}]

    # chain as placement stitched it
    # walked back from the port buffer; cells between two flops are the old hops
    set out [$block findBTerm scan_out\[$bit\]]
    set port_buffer [[[$out getNet] getFirstOutput] getInst]
    if {[$port_buffer getName] ne "scan_out_buffer_$bit"} {
      error "scan: scan_out\[$bit\] is driven by [$port_buffer getName]"
    }
    set net [[$port_buffer findITerm A] getNet]
    set order {}
    set hop_cells {}
    set hop {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] scan_in\[$bit\]] < 0} {
          error "scan: chain $bit does not reach scan_in\[$bit\]"
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
        set order [linsert $order 0 $inst]
        lappend hop_cells {*}$hop
        set hop {}
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        if {[llength $order]} { lappend hop $inst }
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan: chain $bit passes [$inst getName] ($master)"
      }
    }
    set first [lindex $order 0]
    set last [lindex $order end]

    # tree order, stretch by stretch from west to east
    set stretches {}
    set leaf_paths {}
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $leaf_paths $leaf]} { dict set leaf_paths $leaf [clock_path $leaf] }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set stretch [stretch_of $x $edges]
      if {$inst eq $first} { set first_stretch $stretch }
      if {$inst eq $last} { set last_stretch $stretch }
      dict lappend stretches $stretch [list $inst $x [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $leaf_paths $leaf]]
    }
    set keys [lsearch -all -inline -not -exact [lsort -integer [dict keys $stretches]] $first_stretch]
    set keys [list $first_stretch {*}[lsearch -all -inline -not -exact $keys $last_stretch]]
    if {$last_stretch != $first_stretch} { lappend keys $last_stretch }
    lassign [$first getLocation] x y
    set walk {}
    foreach key $keys {
      set part [tree_order [dict get $stretches $key] 0 $first $last $x $y]
      lappend walk {*}[lmap flop $part { lindex $flop 0 }]
      lassign [lindex $part end] - x y
    }
    set walk [linsert [lsearch -all -inline -not -exact $walk $last] end $last]
    if {[lsort $walk] ne [lsort $order] || [lindex $walk 0] ne $first} {
      error "scan: chain $bit lost flops in the tree order"
    }

    # synchronizer second stages behind their first
    foreach inst $walk {
      if {![sync_first_stage $inst $sync_first]} continue
      set next [sync_second_stage $inst]
      if {$next eq "" || $next ni $walk} { error "scan: [$inst getName] feeds no flop of chain $bit" }
      if {$next eq $first} { error "scan: chain $bit starts on the second stage of [$inst getName]" }
      if {$next eq $last} {
        set walk [lsearch -all -inline -not -exact $walk $inst]
        set walk [linsert $walk end-1 $inst]
      } else {
        set walk [lsearch -all -inline -not -exact $walk $next]
        set walk [linsert $walk [expr {[lsearch -exact $walk $inst] + 1}] $next]
      }
      incr synchronizers
    }
    if {[sync_first_stage $last $sync_first]} {
      error "scan: chain $bit would end on a synchronizer's first stage"
    }

    # old hops off
    # the cells between two flops that are left without a load go: placement's hold buffers,
    # sized for the old neighbours, and repair's buffers on the old wires. cells with other
    # loads stay, since they drive functional logic
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] disconnect
    }
    set again 1
    while {$again} {
      set again 0
      set kept {}
      foreach inst $hop_cells {
        set net [[$inst findITerm Y] getNet]
        if {[$inst isDoNotTouch] || [$net getSigType] eq "CLOCK" \
          || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend kept $inst
          continue
        }
        if {[string match hold* [$inst getName]]} {
          dict incr removed_kinds hold
        } elseif {[string match INV* [[$inst getMaster] getName]]} {
          dict incr removed_kinds inverter
        } else {
          dict incr removed_kinds buffer
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
      set hop_cells $kept
    }

    # stitch
    set previous $first
    foreach inst [lrange $walk 1 end] {
      set net [output_net $previous]
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set longest [expr {max($longest, $length)}]
      if {$hop_limit > 0 && $length > $hop_limit} {
        lassign [scan_buffer $hop_master scan_tree_hop_[incr hops] $x0 $y0 $net] buffer net
      }
      [$inst findITerm SI] connect $net
      if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared_after }
      set previous $inst
    }
    foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
      if {[[$before findITerm CLK] getNet] eq [[$after findITerm CLK] getNet]} { incr shared_before }
    }

    incr stitched [llength $walk]
    lappend chains [list $bit $clock [lmap inst $walk { $inst getName }]]
    lappend report [format "scan: chain %d on %s, %d flops, %s to %s" $bit $clock [llength $walk] \
      [$first getName] [$last getName]]
  }
}

# hold buffers still on a scan input
set hold_left 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} { incr hold_left }
}

puts [join $report \n]
write_chain_file $chains
puts [format "scan: %d flops reordered on the tree, %d of %d hops on one leaf (%d before)" \
  $stitched $shared_after [expr {$stitched - [llength $report]}] $shared_before]
puts [format "scan: %d cells removed from the old hops: %d hold buffers, %d other buffers, %d inverters" \
  $removed {*}[dict values $removed_kinds]]
puts "scan: $hold_left hold buffers left on scan inputs"
puts [format "scan: %d long hops buffered, longest hop %.1f um, %d synchronizers kept in pairs" \
  $hops [expr {$longest / 1000.0}] $synchronizers]

# capture flops held in the center
# the registers of CENTER_CAPTURE that take a lane's outputs stand in the center through global
# placement, in columns on their lanes' side of it in the netlist's order, so that the queues
# behind them follow into the center and the link wires, which the lane's budget covers, carry
# the distance to the far lanes. global_place_post.tcl frees them again
source $::env(FLOW_SCRIPTS)/strip_center.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_CHANNEL) * 1000)}]
lassign [strip_center] center_low center_high

proc capture_flops {net modules} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [$term isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_flops [$output getNet] $modules]
        }
      }
      continue
    }
    if {![string match *DF* $master] || [[$term getMTerm] getName] ne "D"} continue
    if {[lindex [split [$inst getName] .] 0] in $modules} { lappend found $inst }
  }
  return $found
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend lanes [list [[$inst getBBox] xMin] $inst] }
}
set sides {west {} east {}}
foreach entry [lsort -integer -index 0 $lanes] {
  set lane [lindex $entry 1]
  set side [expr {[[$lane getBBox] xMax] <= $center_low ? "west" : "east"}]
  foreach term [$lane getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    dict lappend sides $side {*}[capture_flops [$term getNet] $::env(CENTER_CAPTURE)]
  }
}

set ::anchored {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
dict for {side found} $sides {
  set order {}
  foreach inst $found {
    dict set order [$inst getId] $inst
  }
  set flops [lmap id [lsort -integer [dict keys $order]] { dict get $order $id }]
  if {![llength $flops]} continue
  set step [tcl::mathfunc::max {*}[lmap inst $flops { [$inst getMaster] getWidth }]]
  set index 0
  foreach inst $flops {
    set column [expr {$index / $rows}]
    set y [expr {[$core yMin] + ($index % $rows) * $row_height}]
    if {$side eq "west"} {
      set x [expr {$center_low + $channel + $column * $step}]
    } else {
      set x [expr {$center_high - $channel - ($column + 1) * $step}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::anchored $inst
    incr index
  }
  puts "anchors: $index capture flops on the $side side of the center"
}

# the widest stretch between two placed blocks, in database units, where the strip's center stands
proc strip_center {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
  }
  set blocks [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $blocks]
  set best {}
  set widest -1
  foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > $widest} {
      set widest $gap
      set best [list [$west xMax] [$east xMin]]
    }
  }
  if {$best eq ""} { error "the center needs two placed blocks" }
  return $best
}

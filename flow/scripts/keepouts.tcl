# memory keep-outs
# the macro placer's own soft blockages fill whole pin channels, where the write data and read
# multiplexers belong, so they are replaced: the halo keeps cells off every edge, and a soft strip
# of MEMORY_PIN_ROOM um along each memory's pin edge is left free for its hold buffers
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set room [expr {round($::env(MEMORY_PIN_ROOM) * 1000)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
set strips 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $room}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {max(0, $x1 - $room)}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  incr strips
}
puts "keepouts: $strips memory pin strips of $::env(MEMORY_PIN_ROOM) um"

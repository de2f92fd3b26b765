# placement regions
# the framer, ring master and gatherer hold bands across the center, and each lane's bus slice the
# channel beside its bus pins, through global placement alone. the placer and the legalizer keep
# every cell outside a region's group out of its box, whatever the region's type, so the bands
# leave CENTER_PORT_ROOM um free along the north and south edges for the port buffers, and
# global_place_post.tcl removes the regions before repair
source $::env(FLOW_SCRIPTS)/strip_center.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_CHANNEL) * 1000)}]
lassign [strip_center] center_low center_high

proc add_region {path x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set name [string map {\\ {}} $path]
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} { error "regions: $name exists already" }
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  lappend ::strip_regions $name
  set prefix $path.
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { $group addInst $inst }
  }
  if {![llength [$group getInsts]]} { error "regions: no cell under $path" }
  return $group
}

proc driver_of {net} {
  if {$net eq "NULL"} { return NULL }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

# module of the cell behind a lane's pin, past buffers and inverters
proc driver_path {term} {
  set inst [driver_of [$term getNet]]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set next NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set next [driver_of [$pin getNet]] }
    }
    set inst $next
  }
  if {$inst eq "NULL"} { error "regions: nothing drives [[$term getInst] getName]/[[$term getMTerm] getName]" }
  set name [$inst getName]
  return [string range $name 0 [expr {[string last . $name] - 1}]]
}

# center bands
set low [expr {$center_low + $channel}]
set high [expr {$center_high - $channel}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room [expr {round($::env(CENTER_PORT_ROOM) * 1000 / $row_height) * $row_height}]
set bottom_edge [expr {[$core yMin] + $room}]
set rows [expr {([$core yMax] - $room - $bottom_edge) / $row_height}]
set groups {}
foreach band $::env(CENTER_BANDS) {
  lassign $band path bottom top
  set y0 [expr {$bottom_edge + round($bottom * $rows) * $row_height}]
  set y1 [expr {$bottom_edge + round($top * $rows) * $row_height}]
  lappend groups [add_region $path $low $y0 $high $y1]
}

# bus slices
# a lane's bus pins stand on one edge, and its slice in the channel on that side, from the lowest
# bus pin to the north edge. the channel below stays free for the repeaters and scan port buffers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set input NULL
  set lowest [$core yMax]
  foreach term [$inst getITerms] {
    if {![string match $::env(LANE_SLICE_PINS) [[$term getMTerm] getName]]} continue
    set lowest [expr {min($lowest, [[$term getBBox] yMin])}]
    if {[$term isInputSignal]} { set input $term }
  }
  if {$input eq "NULL"} { error "regions: [$inst getName] has no input $::env(LANE_SLICE_PINS)" }
  set box [$inst getBBox]
  set pin [$input getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $channel}]
  } else {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $channel}]
  }
  set y0 [expr {[$core yMin] + ($lowest - [$core yMin]) / $row_height * $row_height}]
  lappend groups [add_region [driver_path $input] $x0 $y0 $x1 [$core yMax]]
}
if {[llength $groups] == [llength $::env(CENTER_BANDS)]} { error "regions: no placed lane" }

# cells of the top level
# an inverter or gate that synthesis left at the top joins the group of the cell that drives it,
# so that it is not pushed out of the regions
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [string first . [$inst getName]] >= 0} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set driver [driver_of [$term getNet]]
    if {$driver ne "NULL" && [$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $inst
      break
    }
  }
}

foreach group $groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "regions: %-24s %5d cells, x %.3f to %.3f, y %.3f to %.3f" [$group getName] \
    [llength [$group getInsts]] [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# a lane's inner edge is its west edge, where its pins lie and the memories' pins point
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[$core xMin] / 1000.0}]
set bottom [expr {[$core yMin] / 1000.0}]
set right [expr {[$core xMax] / 1000.0}]
set top [expr {[$core yMax] / 1000.0}]
set pitch 0.048

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

proc snap_up {value} {
  expr {ceil($value / $::pitch - 1e-6) * $::pitch}
}

proc snap_down {value} {
  expr {floor($value / $::pitch + 1e-6) * $::pitch}
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-4s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# record buffer row
# two facing pairs MACRO_NORTH_ROOM um below the north edge, flush with the outer edge, even lines
# on the inner side: ping on the west mirrored (MY) so that its pins face those of pong across the
# pair's channel. the room above opens each channel at its north end too, so that the write data
# enter from the north and the read data leave to the south
set record [macros_of fakeram_256x128]
if {[llength $record]} {
  lassign [macro_size fakeram_256x128] record_width record_height
  set record_names [lmap inst $record { $inst getName }]
  set row [snap_down [expr {$top - $::env(MACRO_NORTH_ROOM) - $record_height}]]
  set x $right
  foreach line {odd even} {
    set ping [lsearch -inline -regexp $record_names "ping.*$line"]
    set pong [lsearch -inline -regexp $record_names "pong.*$line"]
    if {$ping eq "" || $pong eq ""} { error "macros: no ping and pong memory of the $line lines" }
    set x [snap_down [expr {$x - $record_width}]]
    if {$line eq "even"} { set x [snap_down [expr {$x - $::env(MACRO_GAP)}]] }
    place_block [$block findInst $pong] $x $row R0
    set x [snap_down [expr {$x - $::env(RECORD_PIN_CHANNEL) - $record_width}]]
    place_block [$block findInst $ping] $x $row MY
  }
  set row_start $x

  # chunk column
  # the chunk memories stand upright MACRO_EDGE_CHANNEL um from the inner edge, pins west toward
  # the link pins, stacked down from the top of the record row
  set chunks [macros_of fakeram_256x64]
  lassign [macro_size fakeram_256x64] chunk_width chunk_height
  set x [snap_up [expr {$left + $::env(MACRO_EDGE_CHANNEL)}]]
  if {$x + $chunk_width + $::env(MACRO_GAP) > $row_start} { error "macros: the chunk column runs into the record row" }
  set y [expr {$row + $record_height}]
  foreach inst $chunks {
    set y [expr {$y - $chunk_height}]
    place_block $inst $x $y R0
    set y [snap_down [expr {$y - $::env(MACRO_GAP)}]]
  }

  # program store
  # below the record row at the outer edge, pins west toward the walker
  set store [macros_of fakeram7_128x64]
  lassign [macro_size fakeram7_128x64] store_width store_height
  foreach inst $store {
    place_block $inst [snap_down [expr {$right - $store_width}]] [snap_up $bottom] R0
  }
}

# lanes of the strip
# west copies are mirrored (MY) so that every inner edge faces the center, which holds the
# framer, gatherer and ring master; each channel holds the slices and repeaters of its lane
# the row of lanes, channels and center stands in the middle of the die, with its positions on
# LANE_GRID, where the mirrored copies' pins stay on the tracks
set lanes [macros_of crs_lane]
if {[llength $lanes]} {
  lassign [macro_size crs_lane] lane_width lane_height
  set grid $::env(LANE_GRID)
  set count [llength $lanes]
  set west [expr {($count + 1) / 2}]
  set center [expr {ceil($::env(CENTER_WIDTH) / $grid - 1e-6) * $grid}]
  set step [expr {$lane_width + $::env(LANE_CHANNEL)}]
  set row_width [expr {$count * $lane_width + ($count - 2) * $::env(LANE_CHANNEL) + $center}]
  set start [expr {floor(($left + $right - $row_width) / 2 / $grid + 1e-6) * $grid}]
  set east_start [expr {$start + $west * $step - $::env(LANE_CHANNEL) + $center}]
  if {$start < $left} { error "macros: $count lanes and the center need $row_width um" }
  set y $::env(LANE_ROW_Y)
  if {$y < $bottom || $y + $lane_height > $top || abs($y / $grid - round($y / $grid)) > 1e-6} {
    error "macros: LANE_ROW_Y $y puts the lanes off LANE_GRID or outside the core"
  }
  foreach inst $lanes {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> k]} { error "macros: no lane index in [$inst getName]" }
    if {$k < $west} {
      place_block $inst [expr {$start + $k * $step}] $y MY
    } else {
      place_block $inst [expr {$east_start + ($k - $west) * $step}] $y R0
    }
  }
}

# placement regions
# the framer, ring master and gatherer hold bands across the center, and each lane's bus slice a
# strip beside its bus pins, through global placement alone. the placer and the legalizer keep
# every cell outside a region's group out of its box, whatever the region's type, so the regions
# leave CENTER_PORT_ROOM um free along the north and south edges for the port buffers, and
# global_place_post.tcl removes them before repair
source $::env(FLOW_SCRIPTS)/strip_center.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_CHANNEL) * 1000)}]
lassign [strip_center] center_low center_high
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room [expr {round($::env(CENTER_PORT_ROOM) * 1000 / $row_height) * $row_height}]
set bottom_edge [expr {[$core yMin] + $room}]
set top_edge [expr {[$core yMax] - $room}]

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

# a tie cell has no input, and its constant belongs to no band
proc constant_cell {inst} {
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { return 0 }
  }
  return 1
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# slices beside their lanes
# a lane's bus pins stand on one edge, and its slice on that side, from the lowest bus pin up.
# the rows below stay free for the lane's other pins, its repeaters and scan port buffers
set paths {}
set slices {}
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
  set side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
  set y0 [expr {[$core yMin] + ($lowest - [$core yMin]) / $row_height * $row_height}]
  set path [driver_path $input]
  lappend paths $path
  dict set slices $path [list $box $side $y0]
}
if {![llength $paths]} { error "regions: no placed lane" }
set paths [concat [lmap band $::env(CENTER_BANDS) { lindex $band 0 }] $paths]

# members
# each region takes the cells under its module. an inverter or gate that synthesis left at the
# top joins the region of the cell that drives it, so that it is not pushed out of the regions
set members [dict create]
set owner [dict create]
foreach inst [$block getInsts] {
  foreach path $paths {
    if {[string first $path. [$inst getName]] == 0} {
      dict lappend members $path $inst
      dict set owner $inst $path
      break
    }
  }
}
foreach path $paths {
  if {![dict exists $members $path]} { error "regions: no cell under $path" }
}

# read-out logic under a slice's name
# synthesis builds each side queue's read multiplexer into the first slice of its side, with
# some 4,200 inputs from the framer. that many nets cannot cross into a strip beside the lane,
# whose edge holds about 2,500 horizontal tracks, so a gate whose inputs all come from one band,
# directly or through such gates, joins that band. the slice keeps its registers, and only
# their data inputs cross
set bands [lmap band $::env(CENTER_BANDS) { lindex $band 0 }]
dict for {path slice} $slices {
  set moved [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst [dict get $members $path] {
      set source ""
      if {![[$inst getMaster] isSequential]} {
        foreach term [$inst getITerms] {
          if {![$term isInputSignal]} continue
          set driver [driver_of [$term getNet]]
          if {$driver ne "NULL" && [constant_cell $driver]} continue
          set from [expr {$driver ne "NULL" && [dict exists $owner $driver] ? [dict get $owner $driver] : ""}]
          if {$from ni $bands || ($source ne "" && $from ne $source)} {
            set source ""
            break
          }
          set source $from
        }
      }
      if {$source eq ""} {
        lappend kept $inst
        continue
      }
      dict lappend members $source $inst
      dict set owner $inst $source
      dict incr moved $source
      set changed 1
    }
    dict set members $path $kept
  }
  dict for {band count} $moved {
    puts "regions: $count gates under [string map {\\ {}} $path] fed from $band join its band"
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $owner $inst] || [string first . [$inst getName]] >= 0} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set driver [driver_of [$term getNet]]
    if {$driver ne "NULL" && [dict exists $owner $driver]} {
      set path [dict get $owner $driver]
      dict lappend members $path $inst
      dict set owner $inst $path
      break
    }
  }
}

# slice boxes
# a strip is a channel wide, or wider where its cells would fill more than LANE_SLICE_DENSITY of
# it, which only a slice at the center's edge has room for
set boxes [dict create]
dict for {path slice} $slices {
  lassign $slice box side y0
  set area [cell_area [dict get $members $path]]
  set width [expr {$area / ($::env(LANE_SLICE_DENSITY) * ($top_edge - $y0))}]
  set width [expr {max($channel, int(ceil($width / $site_width)) * $site_width)}]
  if {$side eq "west"} {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $width}]
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} continue
    set blocked [$other getBBox]
    if {[$blocked xMin] < $x1 && [$blocked xMax] > $x0} {
      error "regions: the strip of $path, [expr {$width / 1000.0}] um wide, reaches [$other getName]"
    }
  }
  dict set boxes $path [list $x0 $y0 $x1 $top_edge]
}

# center bands
# each band keeps a channel's width free at both edges of the center, as the channels between
# lanes do, and clears the center's slices where its rows meet theirs
set rows [expr {($top_edge - $bottom_edge) / $row_height}]
foreach band $::env(CENTER_BANDS) {
  lassign $band path bottom top
  set y0 [expr {$bottom_edge + round($bottom * $rows) * $row_height}]
  set y1 [expr {$bottom_edge + round($top * $rows) * $row_height}]
  set x0 [expr {$center_low + $channel}]
  set x1 [expr {$center_high - $channel}]
  dict for {slice box} $boxes {
    lassign $box slice_x0 slice_y0 slice_x1 slice_y1
    if {$slice_y0 >= $y1 || $slice_y1 <= $y0 || $slice_x0 < $center_low || $slice_x1 > $center_high} continue
    if {$slice_x1 - $center_low < $center_high - $slice_x0} {
      set x0 [expr {max($x0, $slice_x1)}]
    } else {
      set x1 [expr {min($x1, $slice_x0)}]
    }
  }
  dict set boxes $path [list $x0 $y0 $x1 $y1]
}

# regions and their density
# a region whose cells fill more than PLACE_DENSITY of its box cannot be placed at the flow's
# target, so it stops the flow here
set ::strip_regions {}
foreach path $paths {
  lassign [dict get $boxes $path] x0 y0 x1 y1
  set name [string map {\\ {}} $path]
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} { error "regions: $name exists already" }
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $path] { $group addInst $inst }
  lappend ::strip_regions $name

  set area [cell_area [dict get $members $path]]
  set density [expr {double($area) / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "regions: %-24s %5d cells, %7.1f um2 in x %.3f to %.3f, y %.3f to %.3f, %.1f %%" \
    $name [llength [dict get $members $path]] [expr {$area / 1e6}] [expr {$x0 / 1000.0}] \
    [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}] [expr {100 * $density}]]
  if {$density > $::env(PLACE_DENSITY)} { error "regions: $name fills [format %.0f [expr {100 * $density}]] % of its box" }
}

# every miss below stops the step; the reports go to REPORTS_DIR
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set misses {}

# constraints that match nothing
with_output_to_variable text { read_sdc $::env(FLOW_SDC_FILE) }
set unmatched [regexp -all -inline -line {^.*WARNING STA-[0-9]+.* not found.*$} $text]
if {[llength $unmatched]} {
  lappend misses "[llength $unmatched] names in $::env(FLOW_SDC_FILE) match nothing: [lindex $unmatched 0]"
}

# unconstrained endpoints
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set file [open $reports/check_setup.rpt w]
puts $file $text
close $file
foreach line [split $text \n] {
  if {[string match Warning:* $line]} { lappend misses "check_setup: [string range $line 9 end]" }
}

# macros
# placed inside the core in an orientation that the master allows, clear of each other, with
# every signal pin on a track of its layer
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc allowed {master orientation} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set r90 [$master getSymmetryR90]
  switch $orientation {
    R0 { return 1 }
    MY { return $y }
    MX { return $x }
    R180 { return [expr {$x && $y}] }
    default { return $r90 }
  }
}
proc on_track {block layer value horizontal} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin count step
    if {$value >= $origin && ($value - $origin) % $step == 0} { return 1 }
  }
  return 0
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misses "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name lies outside the core"
  }
  if {![allowed $master [$inst getOrient]]} { lappend misses "macro $name may not stand [$inst getOrient]" }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend misses "macros $name and [$other getName] overlap"
    }
  }
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pin [$term getBBox]
    set center [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {![on_track $block $layer $center $horizontal]} {
      lappend misses "macro pin $name/[$mterm getName] is off the [$layer getName] tracks"
    }
  }
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt } message]} {
    lappend misses "grid of $net: $message"
  }
}

set file [open $reports/checks.rpt w]
puts $file [join $misses \n]
close $file
if {[llength $misses]} {
  puts [join [lrange $misses 0 19] \n]
  error "checks: [llength $misses] misses, see $reports/checks.rpt"
}
puts "checks: constraints match, every endpoint constrained, macros legal, supplies connected"

# pin regions
# PIN_PLAN holds {edge from to port patterns..} with from and to as shares of that edge, counted
# from its lower or left end, or {edge over INSTANCE port patterns..} for the stretch of the edge
# beside a placed block; place_pins then orders the pins inside each region by placement
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

set planned {}
foreach region $::env(PIN_PLAN) {
  if {[lindex $region 1] eq "over"} {
    set patterns [lassign $region edge - name]
    set box [[$block findInst $name] getBBox]
    set from [expr {[$box xMin] / 1000.0 / $width}]
    set to [expr {[$box xMax] / 1000.0 / $width}]
  } else {
    set patterns [lassign $region edge from to]
  }
  set length [expr {$edge in {left right} ? $height : $width}]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {![dict exists $planned [get_name $port]]} { lappend names [get_name $port] }
    }
  }
  if {![llength $names]} { error "pins: $patterns match no port" }
  set begin [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "pins: [llength $names] on $edge $begin-$end ($patterns)"
  foreach name $names { dict set planned $name $edge }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$term getName]]} { error "pins: [$term getName] has no region in PIN_PLAN" }
}

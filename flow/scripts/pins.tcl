# pin regions
# PIN_PLAN holds {edge from to port patterns..} with from and to as shares of that edge, counted
# from its lower or left end, {edge center from to port patterns..} with shares of the widest
# stretch between two placed blocks, where the strip's center stands, or {edge over BLOCK port
# patterns..} for the stretch of the edge beside a placed block. A master's name as BLOCK stands
# for each of its copies, with the ports whose nets reach that copy. place_pins then orders the
# pins inside each region by placement
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# placed blocks from west to east
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [list [[$inst getBBox] xMin] $inst] }
}
set blocks [lmap entry [lsort -integer -index 0 $blocks] { lindex $entry 1 }]
source $::env(FLOW_SCRIPTS)/strip_center.tcl

# regions as {edge begin end ports}
set planned {}
set pieces {}
foreach region $::env(PIN_PLAN) {
  set kind [lindex $region 1]
  if {$kind eq "over"} {
    set patterns [lassign $region edge - name]
    set owners [list [$block findInst $name]]
    if {[lindex $owners 0] eq "NULL"} {
      set owners [lmap inst $blocks { if {[[$inst getMaster] getName] ne $name} continue; set inst }]
      set by_net 1
    } else {
      set by_net 0
    }
    if {![llength $owners]} { error "pins: $name is no placed block nor the master of one" }
    set found 0
    foreach inst $owners {
      set names {}
      if {$by_net} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net eq "NULL"} continue
          foreach port [$net getBTerms] {
            set port_name [$port getName]
            if {[matches $port_name $patterns] && ![dict exists $planned $port_name]} { lappend names $port_name }
          }
        }
      } else {
        foreach pattern $patterns {
          foreach port [get_ports -quiet $pattern] {
            if {![dict exists $planned [get_name $port]]} { lappend names [get_name $port] }
          }
        }
      }
      set names [lsort -unique $names]
      if {![llength $names]} continue
      set box [$inst getBBox]
      lappend pieces [list $edge [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] $names "over [$inst getName]"]
      foreach port_name $names { dict set planned $port_name $edge }
      incr found [llength $names]
    }
    if {!$found} { error "pins: $patterns match no port beside $name" }
    continue
  }

  if {$kind eq "center"} {
    set patterns [lassign $region edge - from to]
    lassign [lmap value [strip_center] { expr {$value / 1000.0} }] low high
    set begin [expr {$low + $from * ($high - $low)}]
    set end [expr {$low + $to * ($high - $low)}]
  } else {
    set patterns [lassign $region edge from to]
    set length [expr {$edge in {left right} ? $height : $width}]
    set begin [expr {$from * $length}]
    set end [expr {$to * $length}]
  }
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {![dict exists $planned [get_name $port]]} { lappend names [get_name $port] }
    }
  }
  if {![llength $names]} { error "pins: $patterns match no port" }
  lappend pieces [list $edge $begin $end $names $patterns]
  foreach name $names { dict set planned $name $edge }
}

foreach piece $pieces {
  lassign $piece edge begin end names label
  set begin [format %.3f $begin]
  set end [format %.3f $end]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "pins: [llength $names] on $edge $begin-$end ($label)"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$term getName]]} { error "pins: [$term getName] has no region in PIN_PLAN" }
}

# a register by its name in the RTL, whatever suffix synthesis gave it
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database escapes the brackets of bus bits
    set inst_name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    if {[string first $name $inst_name] == 0 && [[$inst getMaster] isSequential]} {
      set rest [string range $inst_name [string length $name] end]
      if {$rest eq "" || [string index $rest 0] eq "\$"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc eco_pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $pin
}

proc eco_output {inst} {
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] != 1} {
    error "eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

# a new cell whose inputs join the given nets and whose output drives a new net
proc eco_gate {name master_name input_pins input_nets output_pin net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin_name $input_pins net $input_nets {
    [eco_pin $inst $pin_name] connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  [eco_pin $inst $output_pin] connect $net
  return $inst
}

proc eco_is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# where a cell would like to stand: the middle of the placed cells on its nets
proc eco_wanted_point {cell} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$cell getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![$inst isPlaced]} {
        continue
      }
      # a driver of many loads counts once, through its own place
      if {[$pin isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$cell getName] joins no placed cell"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the nearest run of fill cells in a row that is wide enough takes the cell; the fill under it
# is removed, and filler_placement closes what is left of the run
proc eco_place_in_fill {cell {window 8000}} {
  set block [ord::get_db_block]
  lassign [eco_wanted_point $cell] want_x want_y
  set width [[$cell getMaster] getWidth]

  # fill near the wanted point, and whatever else stands there
  set near {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $want_x - $window && [$box xMin] < $want_x + $window
        && [$box yMax] > $want_y - $window && [$box yMin] < $want_y + $window} {
      lappend near [list [eco_is_fill $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    if {abs(($row_y + $row_top) / 2 - $want_y) > $window} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set fills {}
    foreach item $near {
      lassign $item fill low bottom high top
      if {$fill && $bottom < $row_top && $top > $row_y} {
        lappend fills [list $low $high]
      }
    }

    # runs of abutting fill
    set runs {}
    foreach span [lsort -integer -index 0 $fills] {
      lassign $span low high
      if {[llength $runs] && [lindex $runs end 1] == $low} {
        lset runs end 1 $high
      } else {
        lappend runs [list $low $high]
      }
    }
    foreach run $runs {
      lassign $run low high
      if {$high - $low < $width} {
        continue
      }
      set x [expr {$want_x - $width / 2}]
      set x [expr {max($low, min($x, $high - $width))}]
      set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
      set cost [expr {abs($x + $width / 2 - $want_x) + abs(($row_y + $row_top) / 2 - $want_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x $row_y]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fill within [expr {$window / 1000.0}] um of [$cell getName]"
  }
  lassign $best row x y
  set removed 0
  foreach inst [$block getInsts] {
    if {![eco_is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [[$row getBBox] yMax] && [$box yMax] > $y
        && [$box xMin] < $x + $width && [$box xMax] > $x} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  $cell setOrient [$row getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "eco: [$cell getName] at ($x, $y), [expr {$best_cost / 1000.0}] um from its pins, $removed fill cells removed"
}

# the signal nets of the change's cells
proc eco_touched_nets {{prefix eco_ubin_overflow_}} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# new global routes and wires for the given nets alone; the router keeps every other wire
proc eco_route {nets stem} {
  global_route -start_incremental

  # the session updates only nets whose pins change inside it, so each pin is joined again
  foreach net $nets {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
  puts "eco: [llength $nets] nets routed again"

  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco: [$net getName] has no wire after routing"
    }
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# a cell that grew in place takes the fill beside it, and nothing else
proc eco_make_room {cell} {
  set box [$cell getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $cell || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      if {![eco_is_fill $inst]} {
        error "eco: [$cell getName] grew over [$inst getName]"
      }
      odb::dbInst_destroy $inst
    }
  }
}

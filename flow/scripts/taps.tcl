# taps in short rows
# the tap step leaves row pieces between macros without a tap; each such piece gets one at its
# west end so that every cell there stays within the kit's tap distance
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [$inst getBBox] }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap_box $taps {
    if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered || [$box dx] < $tap_width} continue
  set inst [odb::dbInst_create $block $tap TAP_SHORT_[incr added]]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "taps: $added short row pieces given a tap"

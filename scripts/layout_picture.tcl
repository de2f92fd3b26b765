foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# supply wires hidden, unless IMAGE_SUPPLY is 1
# the display controls need the window, so the straps are taken out of this session instead
set supply [expr {[info exists ::env(IMAGE_SUPPLY)] && $::env(IMAGE_SUPPLY) eq "1"}]
foreach net [[ord::get_db_block] getNets] {
  if {$supply} break
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# IMAGE_AREA, in um, shows a part of the die, such as the strip's center
set options [list -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$options $::env(IMAGE_FILE)

# slvt cap
# where repair has made more than SLVT_CAP_PCT percent of the cells SLVT, those with the most
# setup slack go back to the primary threshold, worst-off last, until the share is met
source $::env(TECH_VT_TCL)
set block [ord::get_db_block]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend slvt $inst }
}
set allowed [expr {int($cells * $slvt_cap_pct / 100.0)}]
set excess [expr {[llength $slvt] - $allowed}]
if {$excess > 0} {
  estimate_parasitics -placement
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    if {![dict exists $slvt_swap_back $master]} continue
    replace_cell [$inst getName] [dict get $slvt_swap_back $master]
    incr swapped
  }
  puts "slvt: $swapped cells swapped back"
}
set share [expr {100.0 * ([llength $slvt] - max($excess, 0)) / max($cells, 1)}]
puts [format "slvt: %.1f %% of %d cells (cap %s %%)" $share $cells $slvt_cap_pct]

# figures of a saved stage
# timing at both corners with the set-up's wire values, cells and area, in one line a figure
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set scale [expr {1e12}]
set out [open $::env(REPORTS_DIR)/$stage.figures w]
puts $out "stage $stage"
puts $out [format "setup_wns_ps %.1f" [expr {min(0, [sta::worst_slack_cmd max]) * $scale}]]
puts $out [format "setup_worst_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * $scale}]]
puts $out [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * $scale}]]
puts $out [format "hold_worst_slack_ps %.1f" [expr {[sta::worst_slack_cmd min] * $scale}]]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/$stage.hold.rpt
puts [exec cat $::env(REPORTS_DIR)/$stage.figures]

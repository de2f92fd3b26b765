# placed timing
# the detailed placement step reads the platform's wire values again, so the set-up's are put back
# before the figures of the stage are taken
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_tns -digits 1
report_worst_slack -max -digits 1

# hold against the FF latencies that its repair used
set ::latency_corner fast
source $::env(FLOW_SCRIPTS)/gate_latency.tcl
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -min -digits 1
set ::latency_corner slow
source $::env(FLOW_SCRIPTS)/gate_latency.tcl

# area and utilization
# standard cells with taps, no fill, over the core less the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_area 0
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} { incr cells }
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "place: %d cells without taps, %.1f um2 of cells with taps, utilization %.1f %% of %.1f um2 free" \
  $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}]]
source $::env(FLOW_SCRIPTS)/slvt_cap.tcl

# further detailed routing calls
# the router stops when its fault count no longer falls, and a further call goes on from the
# wires that it left; on the lane two calls closed what one left (run record lane-12-chain-end)
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set channel [open $report]
  set faults [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$faults == 0} break
  puts "detailed route: $faults faults left, further call $round"
  detailed_route {*}$::all_args
}

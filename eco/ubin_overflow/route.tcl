source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/common.tcl
load_design $::env(ECO_ROUTE_FROM).odb $::env(ECO_ROUTE_FROM).sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set started [clock seconds]

eco_route [eco_touched_nets] $::env(ECO_ROUTE_TO)

puts "eco: routing took [expr {[clock seconds] - $started}] s"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_ROUTE_TO).sdc

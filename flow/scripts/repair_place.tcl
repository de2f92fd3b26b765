# placement repair
# setup at the slow corner once repair_design has buffered the placed netlist; hold waits for the
# clock tree. the SLVT cap is held after every repair
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
source $::env(FLOW_SCRIPTS)/slvt_cap.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(FLOW_SCRIPTS)/checks.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# cells of a bad input
# CHECKS_EXTRA_LEF adds one placed copy of each of its macros at the core's lower left corner
if {[info exists ::env(CHECKS_EXTRA_LEF)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set before [[ord::get_db] getLibs]
  read_lef -library $::env(CHECKS_EXTRA_LEF)
  foreach lib [[ord::get_db] getLibs] {
    if {$lib in $before} continue
    foreach master [$lib getMasters] {
      set inst [odb::dbInst_create $block $master extra_[$master getName]]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      puts "checks: added [$inst getName] from $::env(CHECKS_EXTRA_LEF)"
    }
  }
}

source $::env(FLOW_SCRIPTS)/checks.tcl

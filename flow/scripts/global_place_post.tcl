# capture flops held through global placement move freely again
if {[info exists ::anchored]} {
  foreach inst $::anchored {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/common.tcl
load_design eco_2_route.odb eco_2_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set started [clock seconds]

# extraction, read for each corner
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc eco_slack {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_extract eco_2_route
lassign [eco_slack] setup hold
puts [format "eco: routed change, setup %.1f ps, hold %.1f ps" $setup $hold]

# repair
# only ends that the change made miss are repaired, by new buffers and larger cells; every cell
# of the start keeps its place, and a larger one must fit the fill beside it
if {$setup < 0 || $hold < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  if {$setup < 0} {
    repair_timing -setup -sequence {size buffer} -skip_last_gasp -skip_size_down -setup_margin 0
  }
  if {$hold < 0} {
    repair_timing -hold -hold_missed_only -hold_margin 0
  }

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  puts "eco: repair added [llength $added] and resized [llength $resized] cells"
  foreach inst $resized {
    eco_make_room $inst
  }
  foreach inst $added {
    eco_place_in_fill $inst
  }
  check_placement -verbose
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  global_connect

  set nets {}
  foreach inst [concat $added $resized] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  eco_route $nets eco_3_repair
  eco_extract eco_3_repair
  lassign [eco_slack] setup hold
  puts [format "eco: repaired, setup %.1f ps, hold %.1f ps" $setup $hold]
} else {
  puts "eco: no end misses, nothing to repair"
}

puts "eco: repair took [expr {[clock seconds] - $started}] s"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

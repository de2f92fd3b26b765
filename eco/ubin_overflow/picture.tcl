foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# the change's cells and the wires of their nets alone
set prefix eco_ubin_overflow_
set kept {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set kept [$net getName] 1
      }
    }
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {![dict exists $kept [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "picture: [dict size $kept] nets of the change"
save_image -width 900 -area $::env(IMAGE_AREA) $::env(IMAGE_FILE)

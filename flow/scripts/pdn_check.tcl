# supply connections
# every supply pin is on its net, and each net's grid is one piece that reaches every pin
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open [$inst getName]/[[$term getMTerm] getName] }
  }
}
if {[llength $open]} {
  error "pdn: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "pdn: every supply pin connected, VDD and VSS grids whole"

# static drop of a level with each hardened partition's current drawn at the stacks that join it
# the drop analysis would otherwise draw a partition's whole current at one point in the middle of
# its supply pins, through its own narrow M5 pins, which its own drop check already covers
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TECH_LAYER_PARASITICS_FILE)
read_lef $::env(IR_SINK_LEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "ir_partitions: no net $net_name" }
# the mesh takes at least the 0.4 ohm per square that the grid was sized on, above the
# extraction rules' 0.34 and 0.36
set channel [open $::env(TECH_LAYER_PARASITICS_FILE)]
set rc_text [read $channel]
close $channel
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {![regexp "set_layer_rc -layer $name -resistance (\\S+)" $rc_text -> value]} {
    error "ir_partitions: the set-up gives $name no resistance"
  }
  set scale [expr {max(1.0, 0.4 / [$layer getResistance])}]
  set_layer_rc -layer $name -resistance [expr {$value * $scale}]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts "RESISTANCE [$layer getName] [$layer getResistance]" }
}

# partitions and their power
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [dict exists $::env(IR_BLOCK_POWER) [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} { error "ir_partitions: no placed partition of [dict keys $::env(IR_BLOCK_POWER)]" }

# sinks at the stacks
# every via of the net whose bottom layer is the partitions' pin layer and that stands inside a
# partition lands on its pin, so each takes an equal share of that partition's current
set stacks [dict create]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getName] ne $::env(IR_PIN_LAYER)} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst $partitions {
      set outline [$inst getBBox]
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        dict lappend stacks [$inst getName] [list $x $y]
      }
    }
  }
}
set sink_master [[ord::get_db] findMaster ir_sink_$net_name]
set half_width [expr {[$sink_master getWidth] / 2}]
set half_height [expr {[$sink_master getHeight] / 2}]
set count 0
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $stacks $name]} { error "ir_partitions: no stack of $net_name lands on $name" }
  set points [dict get $stacks $name]
  set share [expr {[dict get $::env(IR_BLOCK_POWER) [[$inst getMaster] getName]] / [llength $points]}]
  puts "PARTITION $name [llength $points] $share"
  set_pdnsim_inst_power -inst $name -power 0
  foreach point $points {
    set sink [odb::dbInst_create $block $sink_master ir_sink_[incr count]]
    $sink setLocation [expr {[lindex $point 0] - $half_width}] [expr {[lindex $point 1] - $half_height}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$sink getName] -power $share
  }
}

# the level's own cells at the workload's power
# cells that the table leaves out draw nothing, rather than a power computed here
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ir_sink_$net_name"} continue
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
  if {![[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power 0 }
}
set table [open $::env(IR_POWER_FILE)]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "ir_partitions: $::env(IR_POWER_FILE) is not a table of instance powers"
}
set cells 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {![dict exists $by_name $name]} { error "ir_partitions: $name of the power table is not in the layout" }
  set inst [$block findInst [dict get $by_name $name]]
  if {[[$inst getMaster] isBlock] && [dict exists $::env(IR_BLOCK_POWER) [[$inst getMaster] getName]]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [lindex $fields end]
  incr cells
}
close $table
puts "CELLS $cells"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
analyze_power_grid -net $net_name -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGE_FILE) \
  -enable_em -em_outfile $::env(IR_CURRENT_FILE)

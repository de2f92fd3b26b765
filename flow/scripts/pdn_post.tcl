# pads of the grid's vias
# where a strap crosses the end of a macro's M4 supply pin, the grid gives the via the whole
# crossing on M4 (0.096 um tall), and M4.W.3 forbids an even multiple of 0.024 um below 0.481 um
# of length; such a pad is cut to the height of its cuts, as the full crossings' pads are, so that
# it is legal without the macro's pin around it
set block [ord::get_db_block]
set unit [ord::microns_to_dbu 0.024]
set long [ord::microns_to_dbu 0.481]
set cut_vias {}
set cut_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      set pad {}
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M4"} { set pad $shape }
        if {$layer eq "V4"} { lappend cuts [$shape yMin] [$shape yMax] }
      }
      if {$pad eq "" || ![llength $cuts]} continue
      set height [expr {[$pad yMax] - [$pad yMin]}]
      if {[$pad xMax] - [$pad xMin] >= $long || $height % (2 * $unit) != 0} continue
      set name [$via getName]
      if {![dict exists $cut_vias $name]} {
        set legal [odb::dbVia_create $block ${name}_pad]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$shape eq $pad} {
            odb::dbBox_create $legal $layer [$shape xMin] [tcl::mathfunc::min {*}$cuts] [$shape xMax] [tcl::mathfunc::max {*}$cuts]
          } else {
            odb::dbBox_create $legal $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        dict set cut_vias $name $legal
      }
      lappend cut_boxes [list $swire $box [dict get $cut_vias $name]]
    }
  }
}
foreach entry $cut_boxes {
  lassign $entry swire box legal
  set origin [$box getViaXY]
  set shape [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $legal {*}$origin $shape
}
puts "pdn: [llength $cut_boxes] via pads on M4 cut to their cuts' height, in [dict size $cut_vias] vias"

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

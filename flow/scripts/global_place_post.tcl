# regions held through global placement
# they are removed, so that repair buffers may stand among their cells. the placer leaves some of
# the port buffers, which join no region, far from both their port and their load, so each port
# buffer is first put midway between the pins that it connects
if {[info exists ::strip_regions]} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set port 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set port 1
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {!$port} continue
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    $inst setLocation $x $y
    incr moved
  }

  foreach name $::strip_regions {
    set region [$block findRegion $name]
    odb::dbGroup_destroy [$block findGroup $name]
    odb::dbRegion_destroy $region
  }
  puts "regions: [llength $::strip_regions] removed after global placement, $moved port buffers placed"
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

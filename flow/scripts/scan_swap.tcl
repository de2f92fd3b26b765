# scan flops
# each flop with a scan twin of the same drive and threshold becomes that twin, its scan enable on
# the scan_en port; the scan inputs stay open until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    if {[string match DFF* $master]} { lappend kept [$inst getName] }
    continue
  }
  set name [$inst getName]
  if {[lsearch -glob -nocase $excluded $name] >= 0} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] left without a scan twin"
foreach name $kept {
  puts "scan: not swapped $name"
}

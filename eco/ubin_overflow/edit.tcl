source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/common.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set started [clock seconds]

# the converter's overflow test reads bit 63 of the adder's sum, which for an 8-byte UBIN is
# the field itself; the test is enabled in the first stage's overflow_check flag (flags_t bit 2)
set target [eco_register {u_decimal_converter.flags_pipe[0][2]}]
set target_d [eco_pin $target D]
set overflow_enable [$target_d getNet]
puts "eco: target [$target getName], D from [$overflow_enable getName]"

# literals of unsigned_long: not null, kind UBIN, length 8
set field_ubin 4
set long_length 8
set literals [list [list {u_extractor.out_null} 0]]
for {set bit 2} {$bit >= 0} {incr bit -1} {
  lappend literals [list "u_extractor.out_kind\[$bit\]" [expr {($field_ubin >> $bit) & 1}]]
}
for {set bit 4} {$bit >= 0} {incr bit -1} {
  lappend literals [list "u_extractor.out_length\[$bit\]" [expr {($long_length >> $bit) & 1}]]
}

# the scan flops drive QN alone, so a literal of 1 reads a low QN
set high_nets {}
set low_nets {}
foreach literal $literals {
  lassign $literal name value
  set output [eco_output [eco_register $name]]
  if {[[$output getMTerm] getName] eq "QN"} {
    set value [expr {1 - $value}]
  }
  if {$value} {
    lappend high_nets [$output getNet]
  } else {
    lappend low_nets [$output getNet]
  }
}
puts "eco: [llength $high_nets] nets read high, [llength $low_nets] low"
if {[llength $high_nets] != 7 || [llength $low_nets] != 2} {
  error "eco: the register outputs do not have the polarities that the gate plan assumes"
}

# gates
# flags_pipe[0].overflow_check = overflow_enable | (and5 & and2 & nor2)
set prefix eco_ubin_overflow
set high_first [lrange $high_nets 0 4]
set high_rest [lrange $high_nets 5 6]
set and5 [eco_gate ${prefix}_and5 AND5x1_ASAP7_75t_L {A B C D E} $high_first Y ${prefix}_high_first]
set and2 [eco_gate ${prefix}_and2 AND2x2_ASAP7_75t_L {A B} $high_rest Y ${prefix}_high_rest]
set nor2 [eco_gate ${prefix}_nor2 NOR2x1_ASAP7_75t_L {A B} $low_nets Y ${prefix}_low]
$target_d disconnect
set inputs {}
foreach gate [list $and5 $and2 $nor2] {
  lappend inputs [[eco_output $gate] getNet]
}
lappend inputs $overflow_enable
set combine [eco_gate ${prefix}_or AO31x2_ASAP7_75t_L {A1 A2 A3 B} $inputs Y ${prefix}_check]
$target_d connect [[eco_output $combine] getNet]

# placement
# each cell takes the nearest free sites to the pins that it joins, where only fill stands,
# and every cell of the start keeps its place
set new_cells [list $and5 $and2 $nor2 $combine]
foreach cell $new_cells {
  eco_place_in_fill $cell
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach cell $new_cells {
  puts "eco: placed [$cell getName] ([[$cell getMaster] getName]) at [$cell getLocation]"
}
puts "eco: edit took [expr {[clock seconds] - $started}] s"
orfs_write_db $::env(RESULTS_DIR)/eco_1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_1_edit.sdc

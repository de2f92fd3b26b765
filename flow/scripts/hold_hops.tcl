# hold of the scan shift hops and the hold buffers of the routed layout, in the corner loaded
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[llength $::env(CORNERS)] != 1} { error "hold_hops: load one corner, not $::env(CORNERS)" }

# the figures are written last, so that a run that stops leaves none behind
set out $::env(HOLD_HOPS_OUT)
file mkdir $out
file delete -force $out/figures.csv

# functional constraints as sign-off reads them
# the flow's make environment sets SCAN_FREE, which leaves scan_en free; sign-off's functional
# mode holds it low, so it is dropped here, and port budgets follow the built tree
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_cmd_units -time ps

proc csv_field {text} {
  if {[string match {*[,"]*} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

# masters by kind
set block [ord::get_db_block]
set units [$block getDefUnits]
set kinds [dict create]
set areas [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell [get_lib_cells -quiet */$name]
    if {[$master isBlock] || ([llength $cell] && ([get_property [lindex $cell 0] is_macro]
        || [get_property [lindex $cell 0] is_memory]))} {
      dict set kinds $name macro
    } elseif {![llength $cell]} {
      dict set kinds $name none
    } elseif {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]} {
      dict set kinds $name buffer
    } elseif {[get_property [lindex $cell 0] is_clock_gate]} {
      dict set kinds $name gate
    } elseif {[get_property [lindex $cell 0] is_sequential]} {
      dict set kinds $name register
    } else {
      dict set kinds $name logic
    }
  }
}

# cell area
# standard cells without fill, decaps and taps, as sign-off counts them
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set cell_area [expr {$cell_area + [dict get $areas [$master getName]]}]
}

# hold buffers
# repair names each hold buffer hold<N>, and nothing else in the layout takes that name
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set master [[$inst getMaster] getName]
  if {[dict get $kinds $master] ne "buffer"} {
    error "hold_hops: $name is a $master, not a buffer"
  }
  dict set hold_buffers $name $master
}
if {![dict size $hold_buffers]} { error "hold_hops: no hold buffer named hold<N> in the layout" }

# the sinks that a net finally drives, through any buffers and inverters
proc final_sinks {net} {
  global kinds
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] in {OUTPUT INOUT}} { lappend sinks port }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set kind [dict get $kinds [[$inst getMaster] getName]]
      set pin [[$term getMTerm] getName]
      switch $kind {
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
        register {
          lappend sinks [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "register_$pin")}]
        }
        default { lappend sinks $kind }
      }
    }
  }
  return $sinks
}

# one line a hold buffer, by the kind of what it drives
set channel [open $out/hold_buffers.csv w]
puts $channel "buffer,master,area_um2,kind,sinks"
dict for {name master} $hold_buffers {
  set inst [$block findInst $name]
  set net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  set sinks [expr {$net eq "NULL" ? {} : [final_sinks $net]}]
  set kind [expr {[llength $sinks] ? [join [lsort -unique $sinks] +] : "none"}]
  puts $channel [join [list $name $master [dict get $areas $master] $kind [llength $sinks]] ,]
}
close $channel

# instances and output pins along a clock path, root first
proc clock_stages {pins} {
  set stages {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} { lappend stages [get_full_name $pin] }
  }
  return $stages
}

# shift hops
# each scan input takes its worst hold path; a hop starts at a scan flop, the head of a chain at a
# port or a block
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "is_sequential"] -filter "name == SI"]
if {![llength $scan_inputs]} { error "hold_hops: no scan flop in the layout" }
set ends [find_timing_paths -path_delay min -to $scan_inputs -group_path_count [llength $scan_inputs] \
  -endpoint_path_count 1]
set scale 1e12
set heads 0
set hops 0
set channel [open $out/hops.csv w]
puts $channel [join {launch capture slack_ps clock_to_q_ps data_ps hold_ps uncertainty_ps skew_ps crpr_ps
  launch_depth capture_depth common_depth buffers hold_buffers hold_area_um2} ,]
foreach end $ends {
  set path [$end path]
  set start [[$path start_path] pin]
  set launch [get_cells -of_objects $start]
  set capture [get_cells -of_objects [$end pin]]
  if {[get_property $launch is_hierarchical] || ![get_property $launch is_sequential]
      || ![llength [get_pins -quiet -of_objects $launch -filter "name == SI"]]} {
    incr heads
    continue
  }

  # data path, back to the launching flop's output
  set pins [lreverse [$path pins]]
  set first [lsearch -exact $pins $start]
  set launch_clock [lrange $pins 0 [expr {$first - 1}]]
  set data [lrange $pins $first end]
  set buffers {}
  foreach pin [lrange $data 1 end-1] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[dict get $kinds [get_property $cell ref_name]] ne "buffer"} {
      error "hold_hops: the hop to [get_full_name [$end pin]] passes [get_full_name $cell], which is no buffer"
    }
    lappend buffers [get_name $cell]
  }
  set hold_count 0
  set hold_area 0.0
  foreach name $buffers {
    if {[dict exists $hold_buffers $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + [dict get $areas [dict get $hold_buffers $name]]}]
    }
  }

  # the hold requirement, part by part
  # launch at the early arrival of the clock pin, capture late, less the common path's pessimism
  set launch_pin [lindex $launch_clock end]
  set launch_time [get_property $launch_pin arrival_min_rise]
  set start_time [expr {[[$path start_path] arrival] * $scale}]
  set arrival [expr {[$end data_arrival_time] * $scale}]
  set required [expr {[$end data_required_time] * $scale}]
  set capture_time [expr {[$end target_clk_arrival] * $scale}]
  set hold [expr {[$end margin] * $scale}]
  set crpr [expr {[$end check_crpr] * $scale}]
  set clock_to_q [expr {$start_time - $launch_time}]
  set delay [expr {$arrival - $start_time}]
  set uncertainty [expr {$required - $capture_time - $hold - $crpr}]
  set skew [expr {$capture_time + $crpr - $launch_time}]
  set slack [expr {[$end slack] * $scale}]
  if {abs($clock_to_q + $delay - $hold - $uncertainty - $skew - $slack) > 0.01} {
    error "hold_hops: the parts of [get_full_name [$end pin]] do not add up to its slack $slack ps"
  }

  # depth of each clock path, and of the part that the two share
  set launch_stages [clock_stages $launch_clock]
  set capture_stages [clock_stages [lreverse [[$end target_clk_path] pins]]]
  set common 0
  foreach one $launch_stages other $capture_stages {
    if {$one ne $other} break
    incr common
  }

  puts $channel [join [list [csv_field [get_full_name $launch]] [csv_field [get_full_name $capture]] \
    [format %.3f $slack] [format %.3f $clock_to_q] [format %.3f $delay] [format %.3f $hold] \
    [format %.3f $uncertainty] [format %.3f $skew] [format %.3f $crpr] [llength $launch_stages] \
    [llength $capture_stages] $common [llength $buffers] $hold_count [format %.5f $hold_area]] ,]
  incr hops
}
close $channel

# figures of the level
set channel [open $out/figures.csv w]
puts $channel "figure,value"
puts $channel "corner,$::env(CORNERS)"
puts $channel "cells,$cells"
puts $channel [format "cell_area_um2,%.5f" $cell_area]
puts $channel "scan_inputs,[llength $scan_inputs]"
puts $channel "timed_scan_inputs,[llength $ends]"
puts $channel "chain_heads,$heads"
puts $channel "hops,$hops"
puts $channel "hold_buffers,[dict size $hold_buffers]"
puts $channel [format "hold_worst_slack_ps,%.3f" [expr {[sta::worst_slack_cmd min] * $scale}]]
close $channel
puts "hold_hops: $hops hops, $heads chain heads and [dict size $hold_buffers] hold buffers at the\
  $::env(CORNERS) corner written to $out"

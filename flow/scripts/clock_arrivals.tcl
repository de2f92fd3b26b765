# clock arrival at every core clock sink of the routed layout, in the one corner that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the drivers of the ports, the clock's among them, from the library of the corner loaded
set corner $::env(CORNERS)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set text [read $in]
close $in
set sdc $::env(REPORTS_DIR)/arrivals_$corner.sdc
set out [open $sdc w]
puts -nonewline $out [regsub -all {(asap7sc7p5t_[A-Za-z0-9]+_[A-Za-z]+)_SS_nldm} $text "\\1_${kit_corner}_nldm"]
close $out
read_sdc $sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# sinks by kind
# memories hang on the register tree; a hardened block's clock pin is known by its master
set sinks {}
set blocks [dict create]
foreach cell [get_cells -quiet -filter "is_macro"] {
  set master [get_property $cell ref_name]
  if {[string match $::env(CTS_DETACH_MASTERS) $master]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} { dict set blocks [get_full_name $pin] $master }
  }
}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  lappend sinks $pin [expr {[dict exists $blocks $name] ? [dict get $blocks $name] : "register"}]
  dict unset blocks $name
}
dict for {name master} $blocks {
  lappend sinks [get_pins $name] $master
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  lappend sinks $pin gate
}

# one line a sink
set out [open $::env(ARRIVAL_FILE) w]
puts $out "pin,kind,arrival_ps"
set written 0
set registers 0
set total 0.0
foreach {pin kind} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "clock_arrivals: [get_full_name $pin] has no clock arrival"
  }
  # registers' mean latency midway between early and late, memories left out, as for port budgets
  if {$kind eq "register" && ![get_property [$pin instance] is_macro]} {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + $arrival) / 2.0}]
    incr registers
  }
  set name [get_full_name $pin]
  if {[string match {*[,"]*} $name]} {
    set name "\"[string map {\" \"\"} $name]\""
  }
  puts $out "$name,$kind,$arrival"
  incr written
}
close $out
puts "clock_arrivals: $written sinks of core_clk at the $::env(CORNERS) corner written to $::env(ARRIVAL_FILE)"
if {$registers} {
  puts [format "register_latency: %s %d registers %.1f ps" $::env(CORNERS) $registers [expr {$total / $registers}]]
}

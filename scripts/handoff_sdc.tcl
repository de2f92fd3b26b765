# hand-off constraints of a level in sta: written (SDC_TASK write) or timed by port group (slack)
proc need {file} {
  if {![file readable $file]} { error "handoff_sdc: cannot read $file" }
  return $file
}

proc leave {message} {
  puts "handoff_sdc: $message"
  exit 1
}

set task $::env(SDC_TASK)
set corners $::env(SDC_CORNERS)
set sdc [need $::env(SDC_FILE)]
set spef [need $::env(SDC_SPEF)]
set out $::env(SDC_OUT)
set flow [expr {$::env(SDC_FLOW) eq "1"}]

# libraries, netlist
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(SDC_LIBERTY_$corner) {
    read_liberty -corner $corner [need $file]
  }
}
read_verilog [need $::env(SDC_NETLIST)]
link_design $::env(SDC_DESIGN)

# extraction
# sta gives a SPEF read without a corner to the first corner alone
proc read_extraction {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

# constraints
# the flow's are read as sign-off reads them: after the tree, without the flow's SCAN_FREE, and
# after the extraction, which the helper times to find the registers' clock arrivals; a load that
# they set is timed wrongly until the extraction is read again
if {$flow} {
  unset -nocomplain ::env(SCAN_FREE)
  set ::clock_tree_built 1
  read_extraction
}
puts "handoff_sdc: reading $sdc"
if {[catch {read_sdc $sdc} message]} { leave "read_sdc $sdc: $message" }
puts "handoff_sdc: read $sdc"
read_extraction

# reference pins
# write_sdc gives the pin that each clock's port budgets count from, as the session applied them
proc reference_pins {} {
  set file $::env(SDC_APPLIED)
  write_sdc -no_timestamp $file
  set channel [open $file]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} continue
    dict set pins $clock $pin 1
  }
  close $channel
  file delete $file
  dict map {clock found} $pins { dict keys $found }
}

if {$task eq "write"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pins [reference_pins]
  set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+?)\]} $text] { set clock }]]
  if {![llength $clocks]} { leave "$sdc sets no budget with at_mean_arrival" }
  foreach clock $clocks {
    if {![dict exists $pins $clock]} { leave "$clock has no reference pin: the layout has no built tree, or $sdc was read without it" }
    if {[llength [dict get $pins $clock]] != 1} { leave "$clock has reference pins [dict get $pins $clock]; the hand-off gives one a clock" }
    set pin [lindex [dict get $pins $clock] 0]
    if {[llength [get_pins -quiet $pin]] != 1} { leave "get_pins {$pin} does not find the one pin" }
    dict set reference $clock $pin
    set means [lmap corner $corners { format "%s %.2f ps" $corner [expr {[mean_clock_arrival $clock $corner] / [sta::time_sta_ui 1e-12]}] }]
    puts "handoff_sdc: $clock counts from $pin (mean arrival [join $means {, }])"
  }

  # commands one by one
  # the flow's switches and figures take sign-off's values, at_mean_arrival its pin, and the
  # helper goes
  proc items {text} {
    set items {}
    set pending ""
    foreach line [split [string trimright $text \n] \n] {
      if {$pending eq ""} {
        if {[string trim $line] eq ""} {
          lappend items blank $line
          continue
        }
        if {[string index [string trimleft $line] 0] eq "#"} {
          lappend items comment $line
          continue
        }
      }
      append pending $line \n
      if {[info complete $pending]} {
        lappend items command [string trimright $pending \n]
        set pending ""
      }
    }
    if {$pending ne ""} { leave "unfinished command: $pending" }
    return $items
  }

  proc body {text} {
    set lines [split [string trim $text \n] \n]
    set indent [tcl::mathfunc::min {*}[lmap line $lines { if {[string trim $line] eq ""} continue; expr {[string length $line] - [string length [string trimleft $line]]} }]]
    join [lmap line $lines { string range $line $indent end }] \n
  }

  proc handoff {text} {
    set lines {}
    set dropped 0
    foreach {kind line} [items $text] {
      if {$kind ne "command"} {
        if {$kind eq "blank" && $dropped} continue
        set dropped 0
        lappend lines $line
        continue
      }
      set dropped 0
      set word [lindex [regexp -inline {\S+} $line] 0]
      if {$word eq "source"} {
        if {![string match "source /opt/signoff/*" $line]} { leave "$line sources a file that the hand-off lacks" }
        set dropped 1
        continue
      }
      if {$word eq "if" && [string match {*::env(*} [lindex $line 1]]} {
        while {[llength $lines] && [string index [string trimleft [lindex $lines end]] 0] eq "#"} {
          set lines [lrange $lines 0 end-1]
        }
        if {[llength $line] == 3} {
          lappend line else {}
        }
        if {[llength $line] != 5 || [lindex $line 3] ne "else"} { leave "cannot resolve $line" }
        set taken [expr {[uplevel #0 [list expr [lindex $line 1]]] ? [lindex $line 2] : [lindex $line 4]}]
        if {[string trim $taken] eq ""} {
          set dropped 1
          continue
        }
        lappend lines [handoff [body $taken]]
        continue
      }
      if {$word eq "set" && [string match {*::env(*} $line]} {
        while {[llength $lines] && [string index [string trimleft [lindex $lines end]] 0] eq "#"} {
          set lines [lrange $lines 0 end-1]
        }
        if {![regexp {^\s*set\s+(\S+)\s+(.+)$} $line -> name value]} { leave "cannot resolve $line" }
        lappend lines [list set $name [uplevel #0 [list subst $value]]]
        continue
      }
      if {[regexp {\[at_mean_arrival\s+(\S+?)\]} $line -> clock]} {
        set named [lindex $::corners end]
        if {[llength $::corners] > 1} { set named "[join [lrange $::corners 0 end-1] {, }] and $named" }
        lappend lines "# the budgets count from the arrival of $clock at this register, the one nearest the mean of all at $named"
        set pin [list get_pins [dict get $::reference $clock]]
        set line [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[$pin\]\]"] $line]
      }
      lappend lines $line
    }
    join $lines \n
  }

  # propagated clocks
  # set after the clocks' own commands; the helper set them at the first budget
  set written [handoff $text]
  set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
  set lines [split $written \n]
  set last -1
  set index 0
  foreach line $lines {
    set word [lindex [regexp -inline {^\S+} $line] 0]
    if {$word in $clock_commands} {
      set last $index
    } elseif {$last >= 0 && $word ne "" && [string index $word 0] ne "#"} {
      break
    }
    incr index
  }
  if {$last < 0} { leave "$sdc creates no clock" }
  set lines [linsert $lines [expr {$last + 1}] "" "# clocks through the built tree" "set_propagated_clock \[all_clocks\]"]
  set written [join $lines \n]

  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built ::env( /opt/signoff} {
    if {[string first $word $written] >= 0} { leave "the hand-off text still holds $word" }
  }
  if {[regexp -line {^\s*source\s} $written]} { leave "the hand-off text still sources a file" }
  set channel [open $out w]
  puts $channel $written
  close $channel
  puts "handoff_sdc: wrote $out"
  exit 0
}

# port groups
# each input port by the clock of its delay, found from its arrivals; the outputs by their paths'
# target clocks; registers are the paths between them, which the budgets leave alone
proc port_clocks {port} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set clocks {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> clock]} { dict set clocks $clock 1 }
      }
      $paths finish
    }
  }
  dict keys $clocks
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set inputs {}
foreach port [all_inputs -no_clocks] {
  set clocks [port_clocks $port]
  if {[llength $clocks] > 1} { leave "[get_full_name $port] has delays on [join $clocks { and }]; the check counts a port under one clock" }
  if {[llength $clocks]} { dict lappend inputs [lindex $clocks 0] $port }
}

proc slack_ps {path_ends} {
  if {![llength $path_ends]} { return none }
  format %.3f [expr {[tcl::mathfunc::min {*}[lmap path_end $path_ends { $path_end slack }]] * 1e12}]
}

set figures [open $out w]
dict for {clock pins} [reference_pins] {
  puts $figures "reference $clock [join $pins ,]"
}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    dict for {clock ports} $inputs {
      set path_ends [find_timing_paths -from $ports -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      puts $figures "slack inputs $clock $corner $check [slack_ps $path_ends]"
    }
    set by_clock {}
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set clock [$path_end target_clk]
      dict lappend by_clock [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}] $path_end
    }
    dict for {clock path_ends} $by_clock {
      puts $figures "slack outputs $clock $corner $check [slack_ps $path_ends]"
    }
    set path_ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    puts $figures "slack registers all $corner $check [slack_ps $path_ends]"
  }
}
close $figures
puts "handoff_sdc: wrote $out"

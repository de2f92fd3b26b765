# placement repair
# hold at the fast corner against the tree's expected latencies (gate_latency.tcl), so that the
# input paths carry their hold buffers before setup is repaired at the slow corner; the tree stage
# repairs the rest. the SLVT cap is held after every repair
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set hold_limit {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set hold_limit [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}

# hold against the tree's FF latencies
# with the SS latencies a hardened block's outputs launched 118 ps early against the top's
# registers at FF, and the top took 5,300 hold buffers more here, some of them on its worst
# setup paths
set ::latency_corner fast
source $::env(FLOW_SCRIPTS)/gate_latency.tcl
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) {*}$hold_limit -verbose
set ::latency_corner slow
source $::env(FLOW_SCRIPTS)/gate_latency.tcl

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
source $::env(FLOW_SCRIPTS)/slvt_cap.tcl

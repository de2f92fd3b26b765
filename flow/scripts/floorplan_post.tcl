source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/gate_latency.tcl

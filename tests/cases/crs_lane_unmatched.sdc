source [file dirname [file normalize [info script]]]/../../constraints/crs_lane.sdc

# a port of an earlier lane interface, which the lane no longer has
set_input_delay {*}$outside -max 600 [get_ports bus_mask*]

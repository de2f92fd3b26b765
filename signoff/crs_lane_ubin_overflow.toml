include = ["signoff/crs_lane.limits.toml", "signoff/settings/crs_lane.toml"]
design = "designs/crs_lane_ubin_overflow.json"

# equivalence is against the changed RTL; -D synth=build/crs_lane/synth/crs_lane.v compares the
# same layout with release 1.3's netlist, which must fail on the overflow test
[vars]
synth = "build/eco/ubin_overflow/synth/crs_lane.v"

[files]
synth = "$synth"
def = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/6_final.def"
gds = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/6_final.gds"

# the routed lane of release 1.3: the change adds its gates in free sites and reroutes their nets
[frozen]
start = "build/crs_lane/results/asap7/crs_lane/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the change's own targets: four gates, any repair by new or larger cells alone, and the routes of
# their nets; no cell of release 1.3 moves or goes
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

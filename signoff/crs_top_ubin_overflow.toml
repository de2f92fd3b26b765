include = ["signoff/crs_top.limits.toml", "signoff/settings/crs_top.toml"]
design = "designs/crs_top_ubin_overflow.json"

[files]
synth = "build/crs_top/synth/crs_top.v"
def = "build/crs_top/results/asap7/crs_top/ubin_overflow/6_final.def"
gds = "build/crs_top/results/asap7/crs_top/ubin_overflow/6_final.gds"

# the lane after the change, by its views and its GDS
[[macro]]
name = "crs_lane"
lef = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane.lef"
gds = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/6_final.gds"
lib = { slow = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_slow.lib", typical = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_typical.lib", fast = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_fast.lib" }
report = "build/signoff/crs_lane_ubin_overflow/report.json"

# the strip of release 1.3 as it stands: the change stays inside the lane, so only the GDS that
# merges the lanes is new
[frozen]
start = "build/crs_top/results/asap7/crs_top/flow/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

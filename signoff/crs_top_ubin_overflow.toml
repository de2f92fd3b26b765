include = ["signoff/crs_top.limits.toml", "signoff/settings/crs_top.toml"]
design = "designs/crs_top_ubin_overflow.json"

# the strip laid out over the changed lane
[files]
synth = "build/crs_top/synth/crs_top.v"
def = "build/crs_top/results/asap7/crs_top/flow/6_final.def"
gds = "build/crs_top/results/asap7/crs_top/flow/6_final.gds"

# the lane after the change, by its views and its GDS
[[macro]]
name = "crs_lane"
lef = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane.lef"
gds = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/6_final.gds"
lib = { slow = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_slow.lib", typical = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_typical.lib", fast = "build/crs_lane/results/asap7/crs_lane/ubin_overflow/crs_lane_fast.lib" }
report = "build/signoff/crs_lane_ubin_overflow/report.json"


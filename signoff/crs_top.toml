include = ["signoff/crs_top.limits.toml", "signoff/settings/crs_top.toml"]
design = "designs/crs_top.json"

# the strip's RTL with release 1.3's lane, for the function and early checks of every landing; the
# strip laid out over the changed lane is signed off by signoff/crs_top_ubin_overflow.toml
[files]
synth = "build/crs_top/synth/crs_top.v"
def = "build/crs_top/results/asap7/crs_top/flow/6_final.def"
gds = "build/crs_top/results/asap7/crs_top/flow/6_final.gds"

[[macro]]
name = "crs_lane"
lef = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane.lef"
gds = "build/crs_lane/results/asap7/crs_lane/flow/6_final.gds"
lib = { slow = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_slow.lib", typical = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_typical.lib", fast = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_fast.lib" }

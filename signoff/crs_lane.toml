include = ["signoff/crs_lane.limits.toml", "signoff/settings/crs_lane.toml"]
design = "designs/crs_lane.json"

[files]
synth = "build/crs_lane/synth/crs_lane.v"
def = "build/crs_lane/results/asap7/crs_lane/flow/6_final.def"
gds = "build/crs_lane/results/asap7/crs_lane/flow/6_final.gds"

include = "signoff/crs_lane.limits.toml"
design = "designs/crs_lane.json"

[files]
synth = "build/crs_lane/synth/crs_lane.v"
def = "build/crs_lane/results/asap7/crs_lane/flow/6_final.def"
gds = "build/crs_lane/results/asap7/crs_lane/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crs_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_lane_shift.sdc"]

# partition port budgets, from the partition-edge budget of the specification
[[timing.port]]
name = ["bus_*", "link_*", "ring_*", "lane_id*", "scan_*", "core_srst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# shift, the top's shift budgets (40 % in, 45 % out of 10 ns) plus 0.5 ns of its wire to the lane
[[timing.port]]
name = ["bus_*", "link_*", "ring_*", "lane_id*", "scan_*", "core_srst_n"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

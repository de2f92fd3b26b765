include = "signoff/crs_top.limits.toml"
design = "designs/crs_top.json"

[files]
synth = "build/crs_top/synth/crs_top.v"
def = "build/crs_top/results/asap7/crs_top/flow/6_final.def"
gds = "build/crs_top/results/asap7/crs_top/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_top_shift.sdc"]

[[macro]]
name = "crs_lane"
lef = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane.lef"
gds = "build/crs_lane/results/asap7/crs_lane/flow/6_final.gds"
lib = { slow = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_slow.lib", typical = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_typical.lib", fast = "build/crs_lane/results/asap7/crs_lane/flow/crs_lane_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizers"

[[coverage.exclude]]
module = "crs_column_writer"
text = ["default: begin"]
reason = "the default of the generator's output decode is never reached, because gen_state is a 3-bit type that holds one of five codes and every transition names one of them; the same text also marks the state register's default, which holds GEN_RECORDS and GEN_OFFER and which every batch reaches"

[[coverage.exclude]]
module = "crs_framer"
text = ["moved.pointer = place.offset == '0 ? place.pointer : pointer_next(place.pointer);"]
reason = "next_beat is called only for a side whose offset is nonzero (the pad before a batch and the tail of a side's last beat both require it), so its arm for offset 0 is never taken; the other arm of the line goes with it"

[[coverage.exclude]]
module = "crs_ring_master"
text = ["command_status <= (node_return_kind == KIND_RESPONSE) ? node_return_status : STATUS_ERROR;"]
reason = "the master sends one request at a time on the lane ring, only for units 1 to LANES, and waits for its return, so the addressed node is never busy and every message that returns is a response; the other arm of the line goes with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.acknowledge_toggle", "u_ring_master.u_stop.request_toggle"]
reason = "the request and acknowledge toggles of the ring crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_stop.request_write", "u_ring_master.u_stop.request_unit", "u_ring_master.u_stop.request_address", "u_ring_master.u_stop.request_data"]
to = ["u_ring_master.command_write", "u_ring_master.command_unit", "u_ring_master.command_address", "u_ring_master.command_data"]
reason = "the held request, stable from its toggle until the acknowledge; the core side takes it only once the synchronized request toggle differs from its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.command_status", "u_ring_master.command_data"]
to = ["u_ring_master.u_stop.status", "u_ring_master.u_stop.request_data"]
reason = "the held answer, stable from the acknowledge toggle until the next request; the ring stop takes it only once the synchronized acknowledge toggle equals its request toggle"

[[allow]]
what = "constant_output"
names = ["col_tdata[448]", "col_tdata[449]", "col_tdata[450]", "col_tdata[451]", "col_tdata[452]", "col_tdata[453]", "col_tdata[454]", "col_tdata[455]", "col_tdata[456]", "col_tdata[457]", "col_tdata[458]", "col_tdata[459]", "col_tdata[460]", "col_tdata[461]", "col_tdata[462]", "col_tdata[463]", "col_tdata[464]", "col_tdata[465]", "col_tdata[466]", "col_tdata[467]", "col_tdata[468]", "col_tdata[469]", "col_tdata[470]", "col_tdata[471]", "col_tdata[472]", "col_tdata[473]", "col_tdata[474]", "col_tdata[475]", "col_tdata[476]", "col_tdata[477]", "col_tdata[478]", "col_tdata[479]", "col_tdata[480]", "col_tdata[481]", "col_tdata[482]", "col_tdata[483]", "col_tdata[484]", "col_tdata[485]", "col_tdata[486]", "col_tdata[487]", "col_tdata[488]", "col_tdata[489]", "col_tdata[490]", "col_tdata[491]", "col_tdata[492]", "col_tdata[493]", "col_tdata[494]", "col_tdata[495]", "col_tdata[496]", "col_tdata[497]", "col_tdata[498]", "col_tdata[499]", "col_tdata[500]", "col_tdata[501]", "col_tdata[502]", "col_tdata[503]", "col_tdata[504]", "col_tdata[505]", "col_tdata[506]", "col_tdata[507]", "col_tdata[508]", "col_tdata[509]", "col_tdata[510]", "col_tdata[511]", "col_tkeep[56]", "col_tkeep[57]", "col_tkeep[58]", "col_tkeep[59]", "col_tkeep[60]", "col_tkeep[61]", "col_tkeep[62]", "col_tkeep[63]", "col_tuser[469]", "col_tuser[470]", "col_tuser[471]", "col_tuser[472]", "col_tuser[473]", "col_tuser[474]", "col_tuser[475]", "col_tuser[476]", "col_tuser[477]", "col_tuser[478]", "col_tuser[479]", "col_tuser[480]", "col_tuser[481]", "col_tuser[482]", "col_tuser[483]", "col_tuser[484]", "col_tuser[485]", "col_tuser[486]", "col_tuser[487]", "col_tuser[488]", "col_tuser[489]", "col_tuser[490]", "col_tuser[491]", "col_tuser[492]", "col_tuser[493]", "col_tuser[494]", "col_tuser[495]", "col_tuser[496]", "col_tuser[497]", "col_tuser[498]", "col_tuser[499]", "col_tuser[500]", "col_tuser[501]", "col_tuser[502]", "col_tuser[503]", "col_tuser[504]", "col_tuser[505]", "col_tuser[506]", "col_tuser[507]", "col_tuser[508]", "col_tuser[509]", "col_tuser[510]", "col_tuser[511]", "col_tuser[512]", "col_tuser[513]", "col_tuser[514]", "col_tuser[515]", "col_tuser[516]", "col_tuser[517]", "col_tuser[518]", "col_tuser[519]", "col_tuser[520]", "col_tuser[521]", "col_tuser[522]", "col_tuser[523]", "col_tuser[524]", "col_tuser[525]", "col_tuser[526]", "col_tuser[527]", "col_tuser[528]", "col_tuser[529]", "col_tuser[530]", "col_tuser[531]", "col_tuser[532]", "col_tuser[533]", "col_tuser[534]", "col_tuser[535]"]
reason = "slot 7 of the column output has no lane when LANES = 7, so its data, keep and flag bits are zero; the output keeps the eight slots of its interface"

# feed points, regenerated by: python3 scripts/bumps.py --config flow/crs_top/config.mk
# written by scripts/bumps.py for a die of 1112.54 x 144.72 um: each rail's bumps at 50 um, 16 um pads, feed points on the M9 straps under each
[power]
sources.VDD = [
  ["M9", 16.100, 22.360], ["M9", 22.350, 22.360], ["M9", 16.100, 72.360], ["M9", 22.350, 72.360],
  ["M9", 16.100, 122.360], ["M9", 22.350, 122.360], ["M9", 66.100, 22.360], ["M9", 72.350, 22.360],
  ["M9", 66.100, 72.360], ["M9", 72.350, 72.360], ["M9", 66.100, 122.360], ["M9", 72.350, 122.360],
  ["M9", 116.100, 22.360], ["M9", 122.350, 22.360], ["M9", 116.100, 72.360], ["M9", 122.350, 72.360],
  ["M9", 116.100, 122.360], ["M9", 122.350, 122.360], ["M9", 166.100, 22.360], ["M9", 172.350, 22.360],
  ["M9", 166.100, 72.360], ["M9", 172.350, 72.360], ["M9", 166.100, 122.360], ["M9", 172.350, 122.360],
  ["M9", 216.100, 22.360], ["M9", 222.350, 22.360], ["M9", 216.100, 72.360], ["M9", 222.350, 72.360],
  ["M9", 216.100, 122.360], ["M9", 222.350, 122.360], ["M9", 266.100, 22.360], ["M9", 272.350, 22.360],
  ["M9", 266.100, 72.360], ["M9", 272.350, 72.360], ["M9", 266.100, 122.360], ["M9", 272.350, 122.360],
  ["M9", 316.100, 22.360], ["M9", 322.350, 22.360], ["M9", 316.100, 72.360], ["M9", 322.350, 72.360],
  ["M9", 316.100, 122.360], ["M9", 322.350, 122.360], ["M9", 366.100, 22.360], ["M9", 372.350, 22.360],
  ["M9", 366.100, 72.360], ["M9", 372.350, 72.360], ["M9", 366.100, 122.360], ["M9", 372.350, 122.360],
  ["M9", 416.100, 22.360], ["M9", 422.350, 22.360], ["M9", 416.100, 72.360], ["M9", 422.350, 72.360],
  ["M9", 416.100, 122.360], ["M9", 422.350, 122.360], ["M9", 466.100, 22.360], ["M9", 472.350, 22.360],
  ["M9", 466.100, 72.360], ["M9", 472.350, 72.360], ["M9", 466.100, 122.360], ["M9", 472.350, 122.360],
  ["M9", 516.100, 22.360], ["M9", 522.350, 22.360], ["M9", 516.100, 72.360], ["M9", 522.350, 72.360],
  ["M9", 516.100, 122.360], ["M9", 522.350, 122.360], ["M9", 566.100, 22.360], ["M9", 572.350, 22.360],
  ["M9", 566.100, 72.360], ["M9", 572.350, 72.360], ["M9", 566.100, 122.360], ["M9", 572.350, 122.360],
  ["M9", 616.100, 22.360], ["M9", 622.350, 22.360], ["M9", 616.100, 72.360], ["M9", 622.350, 72.360],
  ["M9", 616.100, 122.360], ["M9", 622.350, 122.360], ["M9", 666.100, 22.360], ["M9", 672.350, 22.360],
  ["M9", 666.100, 72.360], ["M9", 672.350, 72.360], ["M9", 666.100, 122.360], ["M9", 672.350, 122.360],
  ["M9", 716.100, 22.360], ["M9", 722.350, 22.360], ["M9", 716.100, 72.360], ["M9", 722.350, 72.360],
  ["M9", 716.100, 122.360], ["M9", 722.350, 122.360], ["M9", 766.100, 22.360], ["M9", 772.350, 22.360],
  ["M9", 766.100, 72.360], ["M9", 772.350, 72.360], ["M9", 766.100, 122.360], ["M9", 772.350, 122.360],
  ["M9", 816.100, 22.360], ["M9", 822.350, 22.360], ["M9", 816.100, 72.360], ["M9", 822.350, 72.360],
  ["M9", 816.100, 122.360], ["M9", 822.350, 122.360], ["M9", 866.100, 22.360], ["M9", 872.350, 22.360],
  ["M9", 866.100, 72.360], ["M9", 872.350, 72.360], ["M9", 866.100, 122.360], ["M9", 872.350, 122.360],
  ["M9", 916.100, 22.360], ["M9", 922.350, 22.360], ["M9", 916.100, 72.360], ["M9", 922.350, 72.360],
  ["M9", 916.100, 122.360], ["M9", 922.350, 122.360], ["M9", 966.100, 22.360], ["M9", 972.350, 22.360],
  ["M9", 966.100, 72.360], ["M9", 972.350, 72.360], ["M9", 966.100, 122.360], ["M9", 972.350, 122.360],
  ["M9", 1016.100, 22.360], ["M9", 1022.350, 22.360], ["M9", 1016.100, 72.360], ["M9", 1022.350, 72.360],
  ["M9", 1016.100, 122.360], ["M9", 1022.350, 122.360], ["M9", 1066.100, 22.360], ["M9", 1072.350, 22.360],
  ["M9", 1066.100, 72.360], ["M9", 1072.350, 72.360], ["M9", 1066.100, 122.360], ["M9", 1072.350, 122.360],
]
sources.VSS = [
  ["M9", 38.500, 22.360], ["M9", 44.750, 22.360], ["M9", 51.000, 22.360], ["M9", 38.500, 72.360],
  ["M9", 44.750, 72.360], ["M9", 51.000, 72.360], ["M9", 38.500, 122.360], ["M9", 44.750, 122.360],
  ["M9", 51.000, 122.360], ["M9", 88.500, 22.360], ["M9", 94.750, 22.360], ["M9", 101.000, 22.360],
  ["M9", 88.500, 72.360], ["M9", 94.750, 72.360], ["M9", 101.000, 72.360], ["M9", 88.500, 122.360],
  ["M9", 94.750, 122.360], ["M9", 101.000, 122.360], ["M9", 138.500, 22.360], ["M9", 144.750, 22.360],
  ["M9", 151.000, 22.360], ["M9", 138.500, 72.360], ["M9", 144.750, 72.360], ["M9", 151.000, 72.360],
  ["M9", 138.500, 122.360], ["M9", 144.750, 122.360], ["M9", 151.000, 122.360], ["M9", 188.500, 22.360],
  ["M9", 194.750, 22.360], ["M9", 201.000, 22.360], ["M9", 188.500, 72.360], ["M9", 194.750, 72.360],
  ["M9", 201.000, 72.360], ["M9", 188.500, 122.360], ["M9", 194.750, 122.360], ["M9", 201.000, 122.360],
  ["M9", 238.500, 22.360], ["M9", 244.750, 22.360], ["M9", 251.000, 22.360], ["M9", 238.500, 72.360],
  ["M9", 244.750, 72.360], ["M9", 251.000, 72.360], ["M9", 238.500, 122.360], ["M9", 244.750, 122.360],
  ["M9", 251.000, 122.360], ["M9", 288.500, 22.360], ["M9", 294.750, 22.360], ["M9", 301.000, 22.360],
  ["M9", 288.500, 72.360], ["M9", 294.750, 72.360], ["M9", 301.000, 72.360], ["M9", 288.500, 122.360],
  ["M9", 294.750, 122.360], ["M9", 301.000, 122.360], ["M9", 338.500, 22.360], ["M9", 344.750, 22.360],
  ["M9", 351.000, 22.360], ["M9", 338.500, 72.360], ["M9", 344.750, 72.360], ["M9", 351.000, 72.360],
  ["M9", 338.500, 122.360], ["M9", 344.750, 122.360], ["M9", 351.000, 122.360], ["M9", 388.500, 22.360],
  ["M9", 394.750, 22.360], ["M9", 401.000, 22.360], ["M9", 388.500, 72.360], ["M9", 394.750, 72.360],
  ["M9", 401.000, 72.360], ["M9", 388.500, 122.360], ["M9", 394.750, 122.360], ["M9", 401.000, 122.360],
  ["M9", 438.500, 22.360], ["M9", 444.750, 22.360], ["M9", 451.000, 22.360], ["M9", 438.500, 72.360],
  ["M9", 444.750, 72.360], ["M9", 451.000, 72.360], ["M9", 438.500, 122.360], ["M9", 444.750, 122.360],
  ["M9", 451.000, 122.360], ["M9", 488.500, 22.360], ["M9", 494.750, 22.360], ["M9", 501.000, 22.360],
  ["M9", 488.500, 72.360], ["M9", 494.750, 72.360], ["M9", 501.000, 72.360], ["M9", 488.500, 122.360],
  ["M9", 494.750, 122.360], ["M9", 501.000, 122.360], ["M9", 538.500, 22.360], ["M9", 544.750, 22.360],
  ["M9", 551.000, 22.360], ["M9", 538.500, 72.360], ["M9", 544.750, 72.360], ["M9", 551.000, 72.360],
  ["M9", 538.500, 122.360], ["M9", 544.750, 122.360], ["M9", 551.000, 122.360], ["M9", 588.500, 22.360],
  ["M9", 594.750, 22.360], ["M9", 601.000, 22.360], ["M9", 588.500, 72.360], ["M9", 594.750, 72.360],
  ["M9", 601.000, 72.360], ["M9", 588.500, 122.360], ["M9", 594.750, 122.360], ["M9", 601.000, 122.360],
  ["M9", 638.500, 22.360], ["M9", 644.750, 22.360], ["M9", 651.000, 22.360], ["M9", 638.500, 72.360],
  ["M9", 644.750, 72.360], ["M9", 651.000, 72.360], ["M9", 638.500, 122.360], ["M9", 644.750, 122.360],
  ["M9", 651.000, 122.360], ["M9", 688.500, 22.360], ["M9", 694.750, 22.360], ["M9", 701.000, 22.360],
  ["M9", 688.500, 72.360], ["M9", 694.750, 72.360], ["M9", 701.000, 72.360], ["M9", 688.500, 122.360],
  ["M9", 694.750, 122.360], ["M9", 701.000, 122.360], ["M9", 738.500, 22.360], ["M9", 744.750, 22.360],
  ["M9", 751.000, 22.360], ["M9", 738.500, 72.360], ["M9", 744.750, 72.360], ["M9", 751.000, 72.360],
  ["M9", 738.500, 122.360], ["M9", 744.750, 122.360], ["M9", 751.000, 122.360], ["M9", 788.500, 22.360],
  ["M9", 794.750, 22.360], ["M9", 801.000, 22.360], ["M9", 788.500, 72.360], ["M9", 794.750, 72.360],
  ["M9", 801.000, 72.360], ["M9", 788.500, 122.360], ["M9", 794.750, 122.360], ["M9", 801.000, 122.360],
  ["M9", 838.500, 22.360], ["M9", 844.750, 22.360], ["M9", 851.000, 22.360], ["M9", 838.500, 72.360],
  ["M9", 844.750, 72.360], ["M9", 851.000, 72.360], ["M9", 838.500, 122.360], ["M9", 844.750, 122.360],
  ["M9", 851.000, 122.360], ["M9", 888.500, 22.360], ["M9", 894.750, 22.360], ["M9", 901.000, 22.360],
  ["M9", 888.500, 72.360], ["M9", 894.750, 72.360], ["M9", 901.000, 72.360], ["M9", 888.500, 122.360],
  ["M9", 894.750, 122.360], ["M9", 901.000, 122.360], ["M9", 938.500, 22.360], ["M9", 944.750, 22.360],
  ["M9", 951.000, 22.360], ["M9", 938.500, 72.360], ["M9", 944.750, 72.360], ["M9", 951.000, 72.360],
  ["M9", 938.500, 122.360], ["M9", 944.750, 122.360], ["M9", 951.000, 122.360], ["M9", 988.500, 22.360],
  ["M9", 994.750, 22.360], ["M9", 1001.000, 22.360], ["M9", 988.500, 72.360], ["M9", 994.750, 72.360],
  ["M9", 1001.000, 72.360], ["M9", 988.500, 122.360], ["M9", 994.750, 122.360], ["M9", 1001.000, 122.360],
  ["M9", 1038.500, 22.360], ["M9", 1044.750, 22.360], ["M9", 1051.000, 22.360], ["M9", 1038.500, 72.360],
  ["M9", 1044.750, 72.360], ["M9", 1051.000, 72.360], ["M9", 1038.500, 122.360], ["M9", 1044.750, 122.360],
  ["M9", 1051.000, 122.360], ["M9", 1088.500, 22.360], ["M9", 1094.750, 22.360], ["M9", 1101.000, 22.360],
  ["M9", 1088.500, 72.360], ["M9", 1094.750, 72.360], ["M9", 1101.000, 72.360], ["M9", 1088.500, 122.360],
  ["M9", 1094.750, 122.360], ["M9", 1101.000, 122.360],
]

name,figure,value
crs_lane,bench_bytes_per_cycle,56
crs_lane,cell_area_um2,4935.43
crs_lane,core_area_um2,17602.4
crs_lane,die_area_um2,17669.6
crs_lane,excepted_endpoints,0
crs_lane,exceptions,4
crs_lane,hold_slack_ns,0.01326
crs_lane,period_ns,1
crs_lane,power_mw,50.2332
crs_lane,setup_slack_ns,0.081177
crs_lane,synth_cells,26423
crs_lane,timed_endpoints,29866
crs_lane,wire_length_um,244945
crs_lane_ubin_overflow,bench_bytes_per_cycle,56
crs_lane_ubin_overflow,cell_area_um2,4935.96
crs_lane_ubin_overflow,core_area_um2,17602.4
crs_lane_ubin_overflow,die_area_um2,17669.6
crs_lane_ubin_overflow,excepted_endpoints,0
crs_lane_ubin_overflow,exceptions,4
crs_lane_ubin_overflow,hold_slack_ns,0.01326
crs_lane_ubin_overflow,period_ns,1
crs_lane_ubin_overflow,power_mw,50.1873
crs_lane_ubin_overflow,setup_slack_ns,0.081324
crs_lane_ubin_overflow,synth_cells,26545
crs_lane_ubin_overflow,timed_endpoints,29866
crs_lane_ubin_overflow,wire_length_um,245043
crs_top,bench_bytes_per_cycle,56
crs_top,cell_area_um2,13484.8
crs_top,core_area_um2,160401
crs_top,die_area_um2,161007
crs_top,excepted_endpoints,352
crs_top,exceptions,17
crs_top,hold_slack_ns,0.012322
crs_top,max_delays_ns,1
crs_top,period_ns,1
crs_top,power_mw,371.143
crs_top,setup_slack_ns,0.134254
crs_top,synth_cells,49218
crs_top,timed_endpoints,89883
crs_top,wire_length_um,1.32917e+06
crs_top_ubin_overflow,bench_bytes_per_cycle,56
crs_top_ubin_overflow,cell_area_um2,13645.1
crs_top_ubin_overflow,core_area_um2,160401
crs_top_ubin_overflow,die_area_um2,161007
crs_top_ubin_overflow,excepted_endpoints,352
crs_top_ubin_overflow,exceptions,17
crs_top_ubin_overflow,hold_slack_ns,0.010771
crs_top_ubin_overflow,max_delays_ns,1
crs_top_ubin_overflow,period_ns,1
crs_top_ubin_overflow,power_mw,371.518
crs_top_ubin_overflow,setup_slack_ns,0.101349
crs_top_ubin_overflow,synth_cells,49340
crs_top_ubin_overflow,timed_endpoints,89903
crs_top_ubin_overflow,wire_length_um,1.26784e+06

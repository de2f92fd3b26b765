run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
lane-01-first-placement,uncommitted,crs_lane,3_place,36.9,0.0,-8.2,n/a,n/a,4584.7,28077
lane-02-clock-tree,uncommitted,crs_lane,4_cts,21.3,0.0,14.9,n/a,n/a,5004.7,32728
lane-03-wider-core,uncommitted,crs_lane,3_place,66.7,0.0,-9.7,n/a,n/a,4597.1,27963
lane-03-wider-core,uncommitted,crs_lane,4_cts,24.4,0.0,15.0,n/a,n/a,5033.3,33074
top-01-first-placement,uncommitted,crs_top,3_place,-645.9,-724688.3,11.2,n/a,n/a,13562.7,86534
top-02-fences,uncommitted,crs_top,3_1_place_gp_skip_io,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-03-open-center,uncommitted,crs_top,3_place,-143.1,-3324.6,11.0,n/a,n/a,11417.9,71650
top-04-scan-pins-over-lanes,uncommitted,crs_top,3_place,-138.3,-5831.0,2.5,n/a,n/a,10684.4,60603
top-05-crossing-on-registers,uncommitted,crs_top,3_place,-21.8,-58.4,-80784.7,n/a,n/a,10564.5,60701
top-06-scan-multicycle-core,uncommitted,crs_top,3_place,-145.1,-7562.3,6.3,n/a,n/a,10540.5,62231
top-07-scan-setup-to-ring,uncommitted,crs_top,3_place,-5.2,-8.5,4.3,n/a,n/a,10596.7,60412
top-08-wider-lanes,uncommitted,crs_top,3_place,-18.2,-44.5,4.0,n/a,n/a,10622.3,60339
top-09-reset-delays,uncommitted,crs_top,3_place,-138.9,-235.1,3.3,n/a,n/a,10385.3,58658
top-10-repair-reach,uncommitted,crs_top,3_place,-25.7,-25.7,3.5,n/a,n/a,10382.0,57925
top-11-views-again,uncommitted,crs_top,3_place,-59.8,-153.9,3.1,n/a,n/a,10386.2,58246
top-12-setup-margin,uncommitted,crs_top,3_place,8.0,0.0,3.1,n/a,n/a,10337.8,58252

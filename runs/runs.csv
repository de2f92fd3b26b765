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
lane-04-current-rtl,uncommitted,crs_lane,3_place,47.4,0.0,-8.7,n/a,n/a,4634.2,28300
lane-04-current-rtl,uncommitted,crs_lane,4_cts,21.0,0.0,15.0,n/a,n/a,5039.4,33070
top-13-seven-lanes,uncommitted,crs_top,3_place,-79.0,-209.6,2.7,n/a,n/a,12269.9,65560
top-14-scan-hops,uncommitted,crs_top,3_place,-51.3,-165.3,2.7,n/a,n/a,12369.9,65577
top-15-center-fence,uncommitted,crs_top,3_place,-3649.8,-2550141.2,-9.4,n/a,n/a,16858.0,108962
top-15-center-fence-inset,uncommitted,crs_top,3_place,-1940.0,-18521.7,-2.7,n/a,n/a,13784.2,80320
top-15-lane-fences,uncommitted,crs_top,3_5_place_dp,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-16-seed2,uncommitted,crs_top,3_place,-111.6,-220.2,2.6,n/a,n/a,12132.1,64456
top-16-seed3,uncommitted,crs_top,3_place,-133.2,-7869.7,2.6,n/a,n/a,12184.2,65128
top-16-spreading-off-seed1,uncommitted,crs_top,3_place,-28.9,-68.6,2.8,n/a,n/a,12096.3,64006
top-16-spreading-off-seed2,uncommitted,crs_top,3_place,-111.6,-220.2,2.6,n/a,n/a,12132.1,64456
top-16-spreading-off-seed3,uncommitted,crs_top,3_place,-21.5,-72.2,3.3,n/a,n/a,12179.7,64142
top-17-anchors-seed1,uncommitted,crs_top,3_place,71.2,0.0,2.8,n/a,n/a,12217.7,64605
top-17-anchors-seed2,uncommitted,crs_top,3_place,22.8,0.0,2.8,n/a,n/a,12290.4,64958
top-17-anchors-seed3,uncommitted,crs_top,3_place,-70.8,-70.8,2.8,n/a,n/a,12194.1,64565
top-17-anchors-spreading-off-seed3,uncommitted,crs_top,3_place,23.4,0.0,2.6,n/a,n/a,12200.9,64533
top-17-anchors-spreading-off-seed4,uncommitted,crs_top,3_place,49.7,0.0,3.0,n/a,n/a,12234.0,65081
top-17-anchors-spreading-off-seed5,uncommitted,crs_top,3_place,-39.5,-66.8,3.0,n/a,n/a,12169.6,64579
top-17-anchors-lane-order-seed1,uncommitted,crs_top,3_place,52.7,0.0,3.1,n/a,n/a,12474.1,67753
top-17-anchors-lane-order-seed2,uncommitted,crs_top,3_place,40.7,0.0,2.7,n/a,n/a,12156.1,64140
top-17-anchors-lane-order-seed3,uncommitted,crs_top,3_place,-444.8,-1814.4,2.8,n/a,n/a,12295.3,65429
top-17-anchors-lane-order-seed4,uncommitted,crs_top,3_place,17.7,0.0,2.6,n/a,n/a,12175.9,64284
top-17-anchors-lane-order-seed5,uncommitted,crs_top,3_place,-16.0,-16.0,2.7,n/a,n/a,12337.0,65158
top-17-anchors-cell-pitch-seed1,uncommitted,crs_top,3_place,-174.6,-295.9,2.7,n/a,n/a,12271.0,64791
top-18-center-172-seed1,uncommitted,crs_top,3_place,-21.2,-202.9,2.7,n/a,n/a,12158.2,64540
top-18-center-172-seed3,uncommitted,crs_top,3_place,17.7,0.0,2.7,n/a,n/a,12093.0,63710
top-18-center-172-spreading-off-seed1,uncommitted,crs_top,3_place,24.8,0.0,2.9,n/a,n/a,12131.9,63933
top-18-center-172-spreading-off-seed2,uncommitted,crs_top,3_place,29.3,0.0,2.5,n/a,n/a,12154.1,64083
top-18-center-172-spreading-off-seed3,uncommitted,crs_top,3_place,17.7,0.0,2.7,n/a,n/a,12093.0,63710
top-18-center-172-spreading-off-seed4,uncommitted,crs_top,3_place,24.0,0.0,2.7,n/a,n/a,12149.3,63653
top-18-center-172-spreading-off-seed5,uncommitted,crs_top,3_place,-13.5,-13.5,2.7,n/a,n/a,12140.1,63800
top-19-center-192-seed1,uncommitted,crs_top,3_place,20.0,0.0,3.3,n/a,n/a,12109.7,63955
top-19-center-192-seed2,uncommitted,crs_top,3_place,17.2,0.0,3.4,n/a,n/a,12186.2,64851
top-19-center-192-seed3,uncommitted,crs_top,3_place,18.7,0.0,3.2,n/a,n/a,12120.1,64102
top-19-center-192-seed4,uncommitted,crs_top,3_place,18.6,0.0,2.9,n/a,n/a,12218.0,64639
top-19-center-192-seed5,uncommitted,crs_top,3_place,21.4,0.0,3.3,n/a,n/a,12143.6,64137
top-19-center-192-spreading-off-seed1,uncommitted,crs_top,3_place,20.0,0.0,3.3,n/a,n/a,12109.7,63955
top-19-center-192-spreading-off-seed2,uncommitted,crs_top,3_place,17.2,0.0,3.4,n/a,n/a,12186.2,64851
top-19-center-192-spreading-off-seed3,uncommitted,crs_top,3_place,18.7,0.0,3.2,n/a,n/a,12120.1,64102
top-19-center-192-spreading-off-seed4,uncommitted,crs_top,3_place,17.2,0.0,3.2,n/a,n/a,12159.5,64239
top-19-center-192-spreading-off-seed5,uncommitted,crs_top,3_place,21.4,0.0,3.3,n/a,n/a,12143.6,64137
top-19-center-192-no-anchors-seed1,uncommitted,crs_top,3_place,-49.1,-49.1,3.0,n/a,n/a,12155.8,64563
top-19-center-192-no-anchors-seed2,uncommitted,crs_top,3_place,-7.4,-24.7,3.2,n/a,n/a,12189.8,64531
early-01-lane,uncommitted,crs_lane,early,n/a,n/a,n/a,n/a,n/a,n/a,n/a
early-01-lane-shift-budgets,uncommitted,crs_lane,early,n/a,n/a,n/a,n/a,n/a,n/a,n/a
early-01-top,uncommitted,crs_top,early,n/a,n/a,n/a,n/a,n/a,n/a,n/a
early-01-top-typical-view,uncommitted,crs_top,early,n/a,n/a,n/a,n/a,n/a,n/a,n/a
lane-05-global-route,2a08f75,crs_lane,5_1_grt,n/a,n/a,n/a,5795,n/a,n/a,n/a
lane-06-pin-channels,2a08f75,crs_lane,6_final,46.2,0.0,n/a,849,0,n/a,n/a
top-20-first-route,c2c4096,crs_top,6_final,-10.7,-17.4,n/a,n/a,63,n/a,n/a
top-21-bounded-tree,be87cf0,crs_top,6_final,2.0,0.0,n/a,n/a,0,n/a,n/a
lane-07-signoff,0da8fbc,crs_lane,signoff,120.2,0.0,13.0,n/a,0,5143.7,26331
top-22-signoff,0da8fbc,crs_top,signoff,-4440.9,-4440.9,12.9,n/a,0,13512,49866
lane-08-reshape,66aa01a,crs_lane,6_final,123.3,0.0,10.2,0,0,n/a,n/a
lane-08-reshape,55bf91c,crs_lane,6_final,78.4,0.0,n/a,0,0,n/a,n/a
top-23-reshape,90df0fc,crs_top,6_final,80.4,0.0,11.6,0,0,n/a,n/a
top-23-reshape,55bf91c,crs_top,6_final,83.5,0.0,n/a,0,0,n/a,n/a
top-24-grid,718db76,crs_top,signoff,103.6,0.0,4.3,n/a,0,14723,49340
release-01-signoff,8ad8482,crs_lane,signoff,62.6,0.0,6.3,n/a,0,5128.8,26423
release-01-signoff,8ad8482,crs_top,signoff,92.8,0.0,10.7,n/a,0,14066,49281
top-26-ir,5f71fc2,crs_top,signoff ir,n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-27-regions-seed1,d07b769,crs_top,3_place,221.5,n/a,n/a,n/a,n/a,n/a,n/a
top-27-regions-seed2,d07b769,crs_top,3_place,208.1,n/a,n/a,n/a,n/a,n/a,n/a
top-27-regions-seed3,d07b769,crs_top,3_place,224.6,n/a,n/a,n/a,n/a,n/a,n/a
top-27-regions-seed3,d07b769,crs_top,6_final,133.5,n/a,9.1,56,0,n/a,n/a
release-02-signoff,bee1b96,crs_lane,signoff,62.6,0.0,6.3,n/a,0,5128.8,26423
release-02-signoff,bee1b96,crs_top,signoff,131.8,0.0,7.1,n/a,0,14377,49281
slack-03-port-latency,2c4a0fd,crs_lane,6_final,39.4,0.0,n/a,n/a,n/a,n/a,n/a
slack-03-port-latency,2c4a0fd,crs_top,6_final,143.7,0.0,n/a,n/a,n/a,n/a,n/a
signoff-03-after-release,17a4f4f,crs_lane,signoff,54.0,0.0,14.0,n/a,0,5145.8,26423
signoff-03-after-release,17a4f4f,crs_top,signoff,112.2,0.0,11.9,n/a,0,14544,49286
margins-01-derived,71afd23,crs_lane,6_final,62.8,0.0,n/a,1811,n/a,n/a,n/a
margins-01-derived,71afd23,crs_top,6_final,97.1,0.0,n/a,25,n/a,n/a,n/a
lane-10-feeds,9b912d5,crs_lane,6_final,71.0,0.0,13.0,1811,0,n/a,n/a
release-03-signoff,935b547,crs_lane,signoff,71.0,0.0,13.0,n/a,0,n/a,n/a
release-03-signoff,935b547,crs_top,signoff,62.2,0.0,12.5,n/a,failed,n/a,n/a
top-28-hold-latency,1e3b304,crs_top,6_final,116.4,0.0,12.5,39,n/a,n/a,n/a
release-04-signoff,3dfc352,crs_lane,signoff,71.0,0.0,13.0,n/a,0,5157.5,26423
release-04-signoff,3dfc352,crs_top,signoff,62.2,0.0,12.5,n/a,140,14989.6,49205
release-05-signoff,fc77705,crs_lane,signoff,71.0,0.0,13.0,n/a,0,5157.5,26423
release-05-signoff,fc77705,crs_top,signoff,116.4,0.0,12.5,n/a,166,14559.0,49205
lane-11-memory-pads,61c42ef,crs_lane,signoff,96.4,0.0,11.9,n/a,0,5141.8,26423
release-06-signoff,3ff73aa,crs_lane,signoff,96.4,0.0,11.9,n/a,0,5141.8,26423
release-06-signoff,3ff73aa,crs_top,signoff,71.3,0.0,7.5,n/a,0,14460.1,49260
top-29-scan-reorder,56acdb3,crs_lane,signoff,81.2,0.0,13.3,n/a,0,4935.4,26423
top-29-scan-reorder,56acdb3,crs_top,6_final,65.2,0.0,12.5,n/a,n/a,13527.5,n/a
top-29-scan-reorder,ab6f25f,crs_top,6_final,134.3,0.0,12.3,n/a,n/a,13484.8,49218
release-07-signoff,8d982e1,crs_lane,signoff,81.2,0.0,13.3,n/a,0,4935.4,26423
release-07-signoff,8d982e1,crs_top,signoff,134.3,0.0,12.3,n/a,0,13484.8,49218
eco-01-ubin-overflow,79fc384,crs_lane,signoff,81.3,0.0,13.3,n/a,0,4936.0,26427
release-08-signoff,71bf083,crs_lane,signoff,81.2,0.0,13.3,n/a,0,4935.4,26423
release-08-signoff,71bf083,crs_top,signoff,134.3,0.0,12.3,n/a,0,13484.8,49218
release-08-signoff,7e81727,crs_lane,eco_signoff,81.3,0.0,13.3,n/a,0,4936.0,26427
release-08-signoff,7e81727,crs_top,eco_signoff,134.3,0.0,12.3,n/a,0,13484.8,49218
lane-12-chain-end,eb3cbcd,crs_lane,6_final,-128.1,-203.3,n/a,n/a,0,n/a,n/a
lane-12-chain-end,985a350,crs_lane,signoff,77.6,0.0,12.0,n/a,0,4997.4,26545
lane-12-chain-end,985a350+one memory a leaf,crs_lane,signoff_partial,18.1,0.0,11.9,n/a,0,n/a,n/a
release-09-signoff,dbbcc17,crs_lane,signoff,81.2,0.0,13.3,n/a,0,4935.4,26423
release-09-signoff,dbbcc17,crs_lane,eco_signoff,81.3,0.0,13.3,n/a,0,4936.0,26545
release-09-signoff,dbbcc17,crs_top,signoff,109.1,0.0,11.8,n/a,0,13368.7,49340
top-30-strip-reference,13f3bfc,crs_top,6_final,87.5,0.0,4.1,n/a,n/a,n/a,n/a
top-31-margins,f717767+public mean procedure,crs_top,6_final,129.6,0.0,12.6,n/a,n/a,n/a,n/a
top-32-lane-balance,cd1ece8,crs_top,6_final,101.4,0.0,10.8,40,n/a,n/a,n/a

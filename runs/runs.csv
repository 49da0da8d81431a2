run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
pnc_part_first,2026-12-25,78c8efc,pnc_part,detailed placement,-65.1,-1386.7,-14.9,0.0999,,5967,21490
pnc_part_placed_repair,2026-12-25,78c8efc,pnc_part,detailed placement,22.6,0.0,-10.4,0.0999,,5905,21055
pnc_part_78c8efc,2026-12-25,78c8efc,pnc_part,global placement,-56.6,-3178.9,-14.9,0.0999,,5957,21076
pnc_part_78c8efc,2026-12-25,78c8efc,pnc_part,detailed placement,0.2,0.0,-10.5,0.0999,,5887,20971
pnc_part_ci,2026-12-25,c2bf53b,pnc_part,global placement,-118.6,-11324.5,-14.9,0.0987,,6295,21720
pnc_part_main,2026-12-25,c2bf53b,pnc_part,global placement,-40.0,-6986.2,-14.9,0.0983,,6296,21742
pnc_part_main,2026-12-25,c2bf53b,pnc_part,detailed placement,14.1,0.0,-10.5,0.0983,,6283,22652
pnc_top_first,2026-12-25,c44c665,pnc_top,global placement,-4088.6,-1691580.6,-12.9,0.0958,,,
pnc_top_mux,2026-12-25,bf4c0d5,pnc_top,global placement,15.8,0.0,-9.8,0.0915,,,
pnc_top_mux,2026-12-25,bf4c0d5,pnc_top,detailed placement,80.4,0.0,-7.1,0.0915,,,20984
pnc_top_regions,2026-12-25,bf4c0d5,pnc_top,detailed placement,81.9,0.0,-7.2,0.0977,,,20751
pnc_top_main,2026-12-25,bf4c0d5,pnc_top,global placement,33.3,0.0,-9.8,0.0969,,,
pnc_top_main,2026-12-25,bf4c0d5,pnc_top,detailed placement,67.8,0.0,-5.7,0.0969,,2457,20892
pnc_top_grid,2026-12-25,bf4c0d5,pnc_top,global placement,34.2,0.0,-9.4,0.0941,,,
pnc_top_grid,2026-12-25,bf4c0d5,pnc_top,detailed placement,96.8,0.0,-5.3,0.0941,,2479,20879
pnc_part_route_abutted,2026-12-25,a163b22,pnc_part,global route,5.8,0.0,10.0,0,,,23733
pnc_part_route_abutted,2026-12-25,a163b22,pnc_part,detailed route,,,,,6,,
pnc_part_route_seam24,2026-12-25,a163b22,pnc_part,final report,16.2,0.0,7.7,0,4,,23714
pnc_part_route_seam72,2026-12-25,a163b22,pnc_part,global route,-9.9,-19.7,10.0,0,,,23866
pnc_part_route_seam72,2026-12-25,a163b22,pnc_part,final report,11.3,0.0,6.6,0,0,,
pnc_part_signoff_first,2026-12-25,a163b22,pnc_part,final report,21.1,0.0,7.9,0,0,,23912
pnc_part_grid_m6,2026-12-25,a163b22,pnc_part,final report,22.1,0.0,9.2,0,0,,
pnc_part_grid_m5,2026-12-25,a163b22,pnc_part,final report,16.1,0.0,9.1,2,0,,
pnc_part_main,2026-12-25,a163b22,pnc_part,global route,0.9,0.0,10.0,1,,,24217
pnc_part_main,2026-12-25,a163b22,pnc_part,final report,13.1,0.0,6.7,1,0,6539,24217
pnc_top_route_first,2026-12-25,9aac73b,pnc_top,global route,63.7,0.0,10.1,1,,,29986
pnc_top_route_first,2026-12-25,9aac73b,pnc_top,final report,98.6,0.0,9.6,1,0,,69898
pnc_top_shift,2026-12-25,9aac73b,pnc_top,final report,117.2,0.0,9.4,1,0,,70122
pnc_top_grid_straps,2026-12-25,9aac73b,pnc_top,clock tree,41.9,0.0,10.0,,,,23043
pnc_top_grid_straps,2026-12-25,9aac73b,pnc_top,global route,43.9,0.0,10.0,5,,,25357
pnc_top_grid_straps,2026-12-25,9aac73b,pnc_top,final report,59.7,0.0,9.6,5,0,2697,70380
pnc_top_main,2026-12-25,9aac73b,pnc_top,clock tree,65.1,0.0,10.0,,,,23043
pnc_top_main,2026-12-25,9aac73b,pnc_top,global route,54.8,0.0,10.1,2,,,24964
pnc_top_main,2026-12-25,9aac73b,pnc_top,final report,75.3,0.0,8.4,2,0,2666,70216
pnc_part_final,2026-12-25,b6069bf,pnc_part,sign-off,11.1,0.0,8.5,2,0,3476,24334
pnc_top_final,2026-12-25,b6069bf,pnc_top,sign-off,96.5,0.0,9.3,2,0,2623,69967
clean_1,2026-12-25,68570c2,pnc_part,sign-off,11.1,0.0,8.5,,0,3476,24334
clean_1,2026-12-25,68570c2,pnc_top,sign-off,76.5,0.0,3.5,,0,2610,24524
release_1_0,2026-12-25,ab21ce6,pnc_part,sign-off,11.1,0.0,8.5,,0,3476,24334
release_1_0,2026-12-25,ab21ce6,pnc_top,sign-off,76.5,0.0,3.5,,0,2610,24524
eco_trial_1,2026-12-25,3690b85 with edits,pnc_top_counter_clear,ECO sign-off timing,57.4,0.0,6.2,,,2618,24569
release_1_1,2026-12-25,6351106,pnc_part,sign-off,11.1,0.0,8.5,,0,3476,24334
release_1_1,2026-12-25,6351106,pnc_top,sign-off,76.5,0.0,3.5,,0,2610,24524
release_1_1,2026-12-25,6351106,pnc_part_counter_clear,sign-off,11.1,0.0,8.5,,0,3476,24334
release_1_1,2026-12-25,6351106,pnc_top_counter_clear,ECO sign-off,76.3,0.0,6.1,,0,2618,24569
baseline_1_2,2026-12-25,92dc715,pnc_part,final report,6.5,0.0,8.1,1,0,6551,24334
baseline_1_2,2026-12-25,92dc715,pnc_top,final report,71.0,0.0,9.5,2,0,2617,69933
derotator_trial,2026-12-25,92dc715 with edits,pnc_part,final report,27.8,0.0,4.9,4,0,6071,22396
trial_1_2,2026-12-25,41c2994,pnc_part,final report,27.8,0.0,4.9,4,0,6071,22396
trial_1_2,2026-12-25,41c2994,pnc_top,final report,49.8,0.0,8.8,1,0,2651,70211
release_1_2,2026-12-25,9315afb,pnc_part,final report,27.8,0.0,4.9,4,0,6071,22396
release_1_2,2026-12-25,9315afb,pnc_top,final report,49.8,0.0,8.8,1,0,2651,70211
trial_1_3,2026-12-25,2a8645d,pnc_part,final report,20.4,0.0,8.2,16,0,6059,22099
trial_1_3,2026-12-25,2a8645d,pnc_top,final report,45.2,0.0,10.0,2,0,2632,67074
release_1_3,2026-12-25,c959371,pnc_part,final report,20.4,0.0,8.2,16,0,6059,22099
release_1_3,2026-12-25,c959371,pnc_top,final report,45.2,0.0,10.0,2,0,2632,67074
trial_1_4_part,2026-12-25,e4ee319,pnc_part,final report,12.6,0.0,8.7,13,0,6125,23341
trial_1_4,2026-12-25,d921722,pnc_part,final report,29.5,0.0,9.2,1,0,6225,23549
trial_1_4,2026-12-25,a4c8e77,pnc_top,final report,104.3,0.0,7.6,3,0,2807,68285
release_1_4,2026-12-25,708db05,pnc_part,final report,29.5,0.0,9.2,1,0,6225,23549
release_1_4,2026-12-25,708db05,pnc_top,final report,104.3,0.0,7.6,3,0,2807,68285
spares_first_part,2026-12-26,f52a2ef,pnc_part,final report,21.3,0.0,9.1,,0,,
spares_stripe_outside_regions,2026-12-26,36a360c,pnc_top,global route,,,,12390,,,
trial_1_5,2026-12-26,51f565a,pnc_part,final report,12.7,0.0,6.1,5,0,6207,24209
trial_1_5_port_skew,2026-12-26,36a360c,pnc_top,final report,77.6,0.0,8.4,1,0,2742,25617
trial_1_5,2026-12-26,e782aa0,pnc_top,final report,77.5,0.0,8.4,1,0,2750,25751
eco_clamp_first,2026-12-26,1b3240c,pnc_part,eco route,12.7,0.0,6.0,,0,6207,24209
eco_clamp,2026-12-26,c619dcc,pnc_part,final report,12.7,0.0,6.0,,0,6207,24209
release_1_5,2026-12-26,1d65f23,pnc_part,final report,12.7,0.0,6.1,5,0,6207,24209
release_1_5,2026-12-26,1d65f23,pnc_top,final report,77.5,0.0,8.4,1,0,2750,25751
release_1_6,2026-12-26,bb46b28,pnc_part,eco final report,12.7,0.0,6.0,,0,6207,24209
release_1_6,2026-12-26,bb46b28,pnc_top,final report,77.5,0.0,8.4,1,0,2750,25751
eco_lock,2026-12-26,74366d8,pnc_top,eco final report,77.5,0.0,8.4,,0,2750,25751
release_1_7,2026-12-26,bf01012,pnc_part,eco final report,12.7,0.0,6.0,,0,6207,24209
release_1_7,2026-12-26,bf01012,pnc_top,eco final report,77.5,0.0,8.4,,0,2750,25751
trial_2_0,2026-12-26,878ce38,pnc_part,final report,22.0,0.0,8.8,33,0,6174,24064
trial_2_0,2026-12-26,878ce38,pnc_top,final report,83.0,0.0,9.1,2,0,2804,26096
release_2_0,2026-12-26,a03567c,pnc_part,final report,22.0,0.0,8.8,33,0,6174,24064
release_2_0,2026-12-26,a03567c,pnc_top,final report,83.0,0.0,9.1,2,0,2804,26096
release_2_1,2026-12-27,9a3c5fc,pnc_part,final report,22.0,0.0,8.8,33,0,6174,24064
release_2_1,2026-12-27,9a3c5fc,pnc_top,final report,70.7,0.0,9.2,1,0,2803,26212

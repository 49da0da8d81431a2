name,figure,value
pnc_part,bench_latency_cycles,208
pnc_part,bench_symbols_per_cycle,32
pnc_part,cell_area_um2,3173.06
pnc_part,core_area_um2,11197.4
pnc_part,die_area_um2,11197.4
pnc_part,excepted_endpoints,8
pnc_part,exceptions,4
pnc_part,hold_slack_ns,0.008276
pnc_part,period_ns,0.93
pnc_part,power_mw,49.0984
pnc_part,setup_slack_ns,0.02384
pnc_part,synth_cells,17645
pnc_part,timed_endpoints,19637
pnc_part,wire_length_um,98126.1
pnc_part_1200,bench_latency_cycles,208
pnc_part_1200,bench_symbols_per_cycle,32
pnc_part_1200,cell_area_um2,3173.06
pnc_part_1200,core_area_um2,11197.4
pnc_part_1200,die_area_um2,11197.4
pnc_part_1200,excepted_endpoints,8
pnc_part_1200,exceptions,4
pnc_part_1200,hold_slack_ns,0.008276
pnc_part_1200,period_ns,0.833
pnc_part_1200,power_mw,53.1521
pnc_part_1200,setup_slack_ns,0.02384
pnc_part_1200,synth_cells,17645
pnc_part_1200,timed_endpoints,19637
pnc_part_1200,wire_length_um,98126.1
pnc_top,bench_latency_cycles,208
pnc_top,bench_symbols_per_cycle,32
pnc_top,cell_area_um2,2802.7
pnc_top,core_area_um2,57330.9
pnc_top,die_area_um2,57330.9
pnc_top,excepted_endpoints,2644
pnc_top,exceptions,14
pnc_top,hold_slack_ns,0.009086
pnc_top,max_delays_ns,5.43
pnc_top,period_ns,0.93
pnc_top,power_mw,214.28
pnc_top,setup_slack_ns,0.172296
pnc_top,synth_cells,12428
pnc_top,timed_endpoints,19012
pnc_top,wire_length_um,157384
pnc_top_1200,bench_latency_cycles,208
pnc_top_1200,bench_symbols_per_cycle,32
pnc_top_1200,cell_area_um2,2802.7
pnc_top_1200,core_area_um2,57330.9
pnc_top_1200,die_area_um2,57330.9
pnc_top_1200,excepted_endpoints,2644
pnc_top_1200,exceptions,14
pnc_top_1200,hold_slack_ns,0.009086
pnc_top_1200,max_delays_ns,5.333
pnc_top_1200,period_ns,0.833
pnc_top_1200,power_mw,232.38
pnc_top_1200,setup_slack_ns,0.075296
pnc_top_1200,synth_cells,12428
pnc_top_1200,timed_endpoints,19012
pnc_top_1200,wire_length_um,157384

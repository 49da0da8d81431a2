name,figure,value
pnc_part,bench_latency_cycles,208
pnc_part,bench_symbols_per_cycle,32
pnc_part,cell_area_um2,3149.63
pnc_part,core_area_um2,11197.4
pnc_part,die_area_um2,11197.4
pnc_part,excepted_endpoints,8
pnc_part,exceptions,4
pnc_part,hold_slack_ns,0.009073
pnc_part,period_ns,0.93
pnc_part,power_mw,49.2651
pnc_part,setup_slack_ns,0.027342
pnc_part,synth_cells,17635
pnc_part,timed_endpoints,19637
pnc_part,wire_length_um,98223
pnc_part_1200,bench_latency_cycles,208
pnc_part_1200,bench_symbols_per_cycle,32
pnc_part_1200,cell_area_um2,3149.63
pnc_part_1200,core_area_um2,11197.4
pnc_part_1200,die_area_um2,11197.4
pnc_part_1200,excepted_endpoints,8
pnc_part_1200,exceptions,4
pnc_part_1200,hold_slack_ns,0.009073
pnc_part_1200,period_ns,0.833
pnc_part_1200,power_mw,53.3378
pnc_part_1200,setup_slack_ns,0.027342
pnc_part_1200,synth_cells,17635
pnc_part_1200,timed_endpoints,19637
pnc_part_1200,wire_length_um,98223
pnc_part_clamp,bench_latency_cycles,208
pnc_part_clamp,bench_symbols_per_cycle,32
pnc_part_clamp,cell_area_um2,3206.97
pnc_part_clamp,core_area_um2,11197.4
pnc_part_clamp,die_area_um2,11197.4
pnc_part_clamp,excepted_endpoints,8
pnc_part_clamp,exceptions,4
pnc_part_clamp,hold_slack_ns,0.006607
pnc_part_clamp,period_ns,0.93
pnc_part_clamp,power_mw,49.2876
pnc_part_clamp,setup_slack_ns,0.013141
pnc_part_clamp,synth_cells,17645
pnc_part_clamp,timed_endpoints,19637
pnc_part_clamp,wire_length_um,100335
pnc_part_clamp_1200,bench_latency_cycles,208
pnc_part_clamp_1200,bench_symbols_per_cycle,32
pnc_part_clamp_1200,cell_area_um2,3206.97
pnc_part_clamp_1200,core_area_um2,11197.4
pnc_part_clamp_1200,die_area_um2,11197.4
pnc_part_clamp_1200,excepted_endpoints,8
pnc_part_clamp_1200,exceptions,4
pnc_part_clamp_1200,hold_slack_ns,0.006607
pnc_part_clamp_1200,period_ns,0.833
pnc_part_clamp_1200,power_mw,53.3629
pnc_part_clamp_1200,setup_slack_ns,0.013141
pnc_part_clamp_1200,synth_cells,17645
pnc_part_clamp_1200,timed_endpoints,19637
pnc_part_clamp_1200,wire_length_um,100335
pnc_part_counter_clear,bench_latency_cycles,208
pnc_part_counter_clear,bench_symbols_per_cycle,32
pnc_part_counter_clear,cell_area_um2,3476.31
pnc_part_counter_clear,core_area_um2,11943.9
pnc_part_counter_clear,die_area_um2,11943.9
pnc_part_counter_clear,excepted_endpoints,8
pnc_part_counter_clear,exceptions,4
pnc_part_counter_clear,hold_slack_ns,0.008546
pnc_part_counter_clear,period_ns,0.93
pnc_part_counter_clear,power_mw,52.1532
pnc_part_counter_clear,setup_slack_ns,0.011127
pnc_part_counter_clear,synth_cells,17610
pnc_part_counter_clear,timed_endpoints,23797
pnc_part_counter_clear,wire_length_um,114483
pnc_top,bench_latency_cycles,208
pnc_top,bench_symbols_per_cycle,32
pnc_top,cell_area_um2,2750.2
pnc_top,core_area_um2,57330.9
pnc_top,die_area_um2,57330.9
pnc_top,excepted_endpoints,2642
pnc_top,exceptions,14
pnc_top,hold_slack_ns,0.008456
pnc_top,max_delays_ns,5.43
pnc_top,period_ns,0.93
pnc_top,power_mw,214.972
pnc_top,setup_slack_ns,0.180738
pnc_top,synth_cells,12166
pnc_top,timed_endpoints,19007
pnc_top,wire_length_um,166493
pnc_top_1200,bench_latency_cycles,208
pnc_top_1200,bench_symbols_per_cycle,32
pnc_top_1200,cell_area_um2,2750.2
pnc_top_1200,core_area_um2,57330.9
pnc_top_1200,die_area_um2,57330.9
pnc_top_1200,excepted_endpoints,2642
pnc_top_1200,exceptions,14
pnc_top_1200,hold_slack_ns,0.008456
pnc_top_1200,max_delays_ns,5.333
pnc_top_1200,period_ns,0.833
pnc_top_1200,power_mw,233.151
pnc_top_1200,setup_slack_ns,0.083738
pnc_top_1200,synth_cells,12166
pnc_top_1200,timed_endpoints,19007
pnc_top_1200,wire_length_um,166493
pnc_top_clamp,bench_latency_cycles,208
pnc_top_clamp,bench_symbols_per_cycle,32
pnc_top_clamp,cell_area_um2,2750.2
pnc_top_clamp,core_area_um2,57330.9
pnc_top_clamp,die_area_um2,57330.9
pnc_top_clamp,excepted_endpoints,2642
pnc_top_clamp,exceptions,14
pnc_top_clamp,hold_slack_ns,0.008456
pnc_top_clamp,max_delays_ns,5.43
pnc_top_clamp,period_ns,0.93
pnc_top_clamp,power_mw,215.109
pnc_top_clamp,setup_slack_ns,0.180738
pnc_top_clamp,synth_cells,12166
pnc_top_clamp,timed_endpoints,19007
pnc_top_clamp,wire_length_um,166493
pnc_top_clamp_1200,bench_latency_cycles,208
pnc_top_clamp_1200,bench_symbols_per_cycle,32
pnc_top_clamp_1200,cell_area_um2,2750.2
pnc_top_clamp_1200,core_area_um2,57330.9
pnc_top_clamp_1200,die_area_um2,57330.9
pnc_top_clamp_1200,excepted_endpoints,2642
pnc_top_clamp_1200,exceptions,14
pnc_top_clamp_1200,hold_slack_ns,0.008456
pnc_top_clamp_1200,max_delays_ns,5.333
pnc_top_clamp_1200,period_ns,0.833
pnc_top_clamp_1200,power_mw,233.304
pnc_top_clamp_1200,setup_slack_ns,0.083738
pnc_top_clamp_1200,synth_cells,12166
pnc_top_clamp_1200,timed_endpoints,19007
pnc_top_clamp_1200,wire_length_um,166493
pnc_top_counter_clear,bench_latency_cycles,208
pnc_top_counter_clear,bench_symbols_per_cycle,32
pnc_top_counter_clear,cell_area_um2,2618.47
pnc_top_counter_clear,core_area_um2,60914.1
pnc_top_counter_clear,die_area_um2,60914.1
pnc_top_counter_clear,excepted_endpoints,5482
pnc_top_counter_clear,exceptions,13
pnc_top_counter_clear,hold_slack_ns,0.006093
pnc_top_counter_clear,max_delays_ns,0.93
pnc_top_counter_clear,period_ns,0.93
pnc_top_counter_clear,power_mw,226.324
pnc_top_counter_clear,setup_slack_ns,0.076292
pnc_top_counter_clear,synth_cells,11872
pnc_top_counter_clear,timed_endpoints,19012
pnc_top_counter_clear,wire_length_um,160522
pnc_top_lock,bench_latency_cycles,208
pnc_top_lock,bench_symbols_per_cycle,32
pnc_top_lock,cell_area_um2,2750.2
pnc_top_lock,core_area_um2,57330.9
pnc_top_lock,die_area_um2,57330.9
pnc_top_lock,excepted_endpoints,2644
pnc_top_lock,exceptions,14
pnc_top_lock,hold_slack_ns,0.008456
pnc_top_lock,max_delays_ns,5.43
pnc_top_lock,period_ns,0.93
pnc_top_lock,power_mw,215.109
pnc_top_lock,setup_slack_ns,0.180739
pnc_top_lock,synth_cells,12164
pnc_top_lock,timed_endpoints,19012
pnc_top_lock,wire_length_um,166937
pnc_top_lock_1200,bench_latency_cycles,208
pnc_top_lock_1200,bench_symbols_per_cycle,32
pnc_top_lock_1200,cell_area_um2,2750.2
pnc_top_lock_1200,core_area_um2,57330.9
pnc_top_lock_1200,die_area_um2,57330.9
pnc_top_lock_1200,excepted_endpoints,2644
pnc_top_lock_1200,exceptions,14
pnc_top_lock_1200,hold_slack_ns,0.008456
pnc_top_lock_1200,max_delays_ns,5.333
pnc_top_lock_1200,period_ns,0.833
pnc_top_lock_1200,power_mw,233.304
pnc_top_lock_1200,setup_slack_ns,0.083739
pnc_top_lock_1200,synth_cells,12164
pnc_top_lock_1200,timed_endpoints,19012
pnc_top_lock_1200,wire_length_um,166937

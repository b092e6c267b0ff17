name,figure,value
tcspc_slice,bench_dropped_events,0
tcspc_slice,bench_events_per_cycle,3.2
tcspc_slice,bench_one_bank_events_per_cycle,1
tcspc_slice,bench_page_drain_cycles,2048
tcspc_slice,bench_random_dropped_events,0
tcspc_slice,bench_random_events,192000
tcspc_slice,bench_traffic_end_ns,187835
tcspc_slice,bench_traffic_start_ns,21148
tcspc_slice,cell_area_um2,220972
tcspc_slice,core_area_um2,743750
tcspc_slice,die_area_um2,758936
tcspc_slice,excepted_endpoints,0
tcspc_slice,exceptions,3
tcspc_slice,hold_slack_ns,0.093061
tcspc_slice,period_ns,8.33333
tcspc_slice,power_mw,12.8093
tcspc_slice,setup_slack_ns,0.634945
tcspc_slice,synth_cells,14154
tcspc_slice,timed_endpoints,7294
tcspc_slice,wire_length_um,629512
tcspc_top,bench_dropped_events,0
tcspc_top,bench_events_per_cycle,3.2
tcspc_top,bench_one_bank_events_per_cycle,1
tcspc_top,bench_page_drain_cycles,2048
tcspc_top,bench_random_dropped_events,0
tcspc_top,bench_random_events,192000
tcspc_top,bench_traffic_end_ns,187835
tcspc_top,bench_traffic_start_ns,21148
tcspc_top,cell_area_um2,581201
tcspc_top,core_area_um2,3.92069e+06
tcspc_top,die_area_um2,3.96974e+06
tcspc_top,excepted_endpoints,10265
tcspc_top,exceptions,42
tcspc_top,hold_slack_ns,0.071782
tcspc_top,max_delays_ns,120.833
tcspc_top,period_ns,8.33333
tcspc_top,power_mw,90.0875
tcspc_top,setup_slack_ns,-0.032297
tcspc_top,synth_cells,27993
tcspc_top,timed_endpoints,32092
tcspc_top,wire_length_um,2.3314e+06

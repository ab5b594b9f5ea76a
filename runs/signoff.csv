name,figure,value
sed,bench_cycles,5648
sed,bench_idle_end_ns,5982.5
sed,bench_idle_start_ns,1982.5
sed,bench_positions_per_cycle,7.838
sed,bench_window_end_ns,4098.5
sed,bench_window_start_ns,1194.5
sed,cell_area_um2,11044.7
sed,core_area_um2,37538.6
sed,die_area_um2,70085.6
sed,excepted_endpoints,3714
sed,exceptions,17
sed,hold_slack_ns,0.006194
sed,max_delays_ns,11
sed,period_ns,1
sed,power_mw,99.4157
sed,setup_slack_ns,0.074265
sed,synth_cells,53400
sed,timed_endpoints,75041
sed,wire_length_um,636829
sed-stall_saturate,bench_cycles,5642
sed-stall_saturate,bench_idle_end_ns,6636.56
sed-stall_saturate,bench_idle_start_ns,2192.56
sed-stall_saturate,bench_positions_per_cycle,7.838
sed-stall_saturate,bench_window_end_ns,4546.77
sed-stall_saturate,bench_window_start_ns,1320.42
sed-stall_saturate,cell_area_um2,10986.6
sed-stall_saturate,core_area_um2,37538.6
sed-stall_saturate,die_area_um2,70085.6
sed-stall_saturate,excepted_endpoints,3714
sed-stall_saturate,exceptions,17
sed-stall_saturate,hold_slack_ns,0.006397
sed-stall_saturate,max_delays_ns,11.111
sed-stall_saturate,period_ns,1.111
sed-stall_saturate,power_mw,94.896
sed-stall_saturate,setup_slack_ns,0.120073
sed-stall_saturate,synth_cells,53262
sed-stall_saturate,timed_endpoints,75041
sed-stall_saturate,wire_length_um,628945

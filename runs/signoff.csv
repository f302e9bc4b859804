name,figure,value
snoop_filter,bench_first_flit_latency_cycles,6
snoop_filter,bench_recall_burst_requests_pct,100
snoop_filter,bench_sustained_requests_pct,75
snoop_filter,cell_area_um2,8398.27
snoop_filter,core_area_um2,38257.2
snoop_filter,die_area_um2,39200
snoop_filter,excepted_endpoints,5762
snoop_filter,exceptions,17
snoop_filter,hold_slack_ns,0.005562
snoop_filter,max_delays_ns,1.176
snoop_filter,period_ns,1.176
snoop_filter,power_mw,51.1211
snoop_filter,setup_slack_ns,0.02033
snoop_filter,synth_cells,47439
snoop_filter,timed_endpoints,35361
snoop_filter,wire_length_um,744959
snoop_filter_900,bench_first_flit_latency_cycles,6
snoop_filter_900,bench_recall_burst_requests_pct,100
snoop_filter_900,bench_sustained_requests_pct,100
snoop_filter_900,cell_area_um2,8844.27
snoop_filter_900,core_area_um2,38257.2
snoop_filter_900,die_area_um2,39200
snoop_filter_900,excepted_endpoints,5662
snoop_filter_900,exceptions,17
snoop_filter_900,hold_slack_ns,0.008034
snoop_filter_900,max_delays_ns,1.111
snoop_filter_900,period_ns,1.111
snoop_filter_900,setup_slack_ns,0.00638
snoop_filter_900,synth_cells,47469
snoop_filter_900,timed_endpoints,35325
snoop_filter_900,wire_length_um,754031
snoop_filter_eco,bench_first_flit_latency_cycles,6
snoop_filter_eco,bench_recall_burst_requests_pct,100
snoop_filter_eco,bench_sustained_requests_pct,100
snoop_filter_eco,cell_area_um2,8525.16
snoop_filter_eco,core_area_um2,38257.2
snoop_filter_eco,die_area_um2,39200
snoop_filter_eco,excepted_endpoints,5662
snoop_filter_eco,exceptions,17
snoop_filter_eco,hold_slack_ns,0.00329
snoop_filter_eco,max_delays_ns,1.176
snoop_filter_eco,period_ns,1.176
snoop_filter_eco,power_mw,51.9262
snoop_filter_eco,setup_slack_ns,0.00337
snoop_filter_eco,synth_cells,47469
snoop_filter_eco,timed_endpoints,35325
snoop_filter_eco,wire_length_um,765816

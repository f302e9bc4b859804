name,figure,value
snoop_filter,bench_first_flit_latency_cycles,6
snoop_filter,bench_recall_burst_requests_pct,100
snoop_filter,bench_sustained_requests_pct,100
snoop_filter,cell_area_um2,8520.52
snoop_filter,core_area_um2,38257.2
snoop_filter,die_area_um2,39200
snoop_filter,excepted_endpoints,5652
snoop_filter,exceptions,17
snoop_filter,hold_slack_ns,0.000872
snoop_filter,max_delays_ns,1.176
snoop_filter,period_ns,1.176
snoop_filter,power_mw,51.9229
snoop_filter,setup_slack_ns,0.030768
snoop_filter,synth_cells,47725
snoop_filter,timed_endpoints,35309
snoop_filter,wire_length_um,764371

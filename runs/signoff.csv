name,figure,value
snoop_filter,bench_first_flit_latency_cycles,6
snoop_filter,bench_recall_burst_requests_pct,100
snoop_filter,bench_sustained_requests_pct,100
snoop_filter,cell_area_um2,8299.85
snoop_filter,core_area_um2,38257.2
snoop_filter,die_area_um2,39200
snoop_filter,excepted_endpoints,5578
snoop_filter,exceptions,17
snoop_filter,hold_slack_ns,-0.001562
snoop_filter,max_delays_ns,1.176
snoop_filter,period_ns,1.176
snoop_filter,power_mw,50.6154
snoop_filter,setup_slack_ns,-0.148562
snoop_filter,synth_cells,46234
snoop_filter,timed_endpoints,34941
snoop_filter,wire_length_um,831187

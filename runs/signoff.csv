name,figure,value
ubd,bench_discard_backlog_latency_cycles,5.87
ubd,bench_latency_cycles,12.68
ubd,bench_leaf_wait_latency_cycles,4.25
ubd,bench_leaf_wait_release_latency_cycles,44.53
ubd,bench_one_word_sweep_latency_cycles,19.32
ubd,bench_prefetch_wait_latency_cycles,4.48
ubd,bench_prefetch_wait_release_latency_cycles,40.11
ubd,bench_short_grant_latency_cycles,18.27
ubd,bench_sustained_gbps,400
ubd,cell_area_um2,31564
ubd,core_area_um2,44041.7
ubd,die_area_um2,44971.7
ubd,excepted_endpoints,35158
ubd,exceptions,11
ubd,hold_slack_ns,0.002071
ubd,max_delays_ns,3.724
ubd,period_ns,0.941
ubd,power_mw,141.353
ubd,setup_slack_ns,-0.113467
ubd,synth_cells,197841
ubd,timed_endpoints,128320
ubd,wire_length_um,1.67133e+06

name,figure,value
ubd,bench_discard_backlog_latency_cycles,5.87
ubd,bench_latency_cycles,12.68
ubd,bench_one_word_sweep_latency_cycles,19.32
ubd,bench_short_grant_latency_cycles,18.27
ubd,bench_sustained_gbps,400
ubd,cell_area_um2,27957
ubd,core_area_um2,44041.7
ubd,die_area_um2,44971.7
ubd,excepted_endpoints,33792
ubd,exceptions,11
ubd,hold_slack_ns,7e-05
ubd,max_delays_ns,3.724
ubd,period_ns,0.941
ubd,power_mw,137.817
ubd,setup_slack_ns,-0.084896
ubd,synth_cells,169393
ubd,timed_endpoints,115222
ubd,wire_length_um,1.52127e+06

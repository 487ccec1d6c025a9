name,figure,value
ubd,bench_latency_cycles,12.68
ubd,bench_sustained_gbps,400
ubd,cell_area_um2,26851.4
ubd,core_area_um2,44041.7
ubd,die_area_um2,44971.7
ubd,excepted_endpoints,33874
ubd,exceptions,11
ubd,hold_slack_ns,-0.024373
ubd,max_delays_ns,4.103
ubd,period_ns,0.941
ubd,power_mw,136.012
ubd,setup_slack_ns,-0.149155
ubd,synth_cells,153200
ubd,timed_endpoints,109940
ubd,wire_length_um,1.43983e+06

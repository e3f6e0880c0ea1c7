name,figure,value
clu_strip,bench_latency_max_cycles,26
clu_strip,bench_record_rate_pct,100
clu_strip,bench_row_rate_pct,100
clu_strip,cell_area_um2,646096
clu_strip,core_area_um2,1.86659e+06
clu_strip,die_area_um2,1.89666e+06
clu_strip,excepted_endpoints,0
clu_strip,exceptions,2
clu_strip,hold_slack_ns,0.047591
clu_strip,period_ns,13.333
clu_strip,power_mw,19.0333
clu_strip,setup_slack_ns,-0.662022
clu_strip,synth_cells,47482
clu_strip,timed_endpoints,22948
clu_strip,wire_length_um,5.17441e+06
clu_top,bench_latency_max_cycles,26
clu_top,bench_record_rate_pct,100
clu_top,bench_row_rate_pct,100
clu_top,cell_area_um2,1.08265e+06
clu_top,core_area_um2,1.47371e+07
clu_top,die_area_um2,1.49121e+07
clu_top,excepted_endpoints,138
clu_top,exceptions,16
clu_top,hold_slack_ns,-1.51915
clu_top,max_delays_ns,16
clu_top,period_ns,13.333
clu_top,power_mw,103.572
clu_top,setup_slack_ns,-10.2369
clu_top,synth_cells,52981
clu_top,timed_endpoints,65304
clu_top,wire_length_um,6.95685e+06

name,figure,value
clu_strip,bench_latency_max_cycles,26
clu_strip,bench_record_rate_pct,100
clu_strip,bench_row_rate_pct,100
clu_strip,cell_area_um2,636865
clu_strip,core_area_um2,1.61615e+06
clu_strip,die_area_um2,1.64414e+06
clu_strip,excepted_endpoints,0
clu_strip,exceptions,2
clu_strip,hold_slack_ns,0.016184
clu_strip,period_ns,13.333
clu_strip,power_mw,18.7144
clu_strip,setup_slack_ns,-4.56762
clu_strip,synth_cells,44947
clu_strip,timed_endpoints,22588
clu_strip,wire_length_um,5.28178e+06

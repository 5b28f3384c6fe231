name,figure,value
jird_mvre,bench_hypothesis_rate_pct,99.2
jird_mvre,bench_merge_interval_cycles,3.02
jird_mvre,bench_merge_latency_cycles,6
jird_mvre,bench_short_cu_hypothesis_rate_pct,36.3
jird_mvre,cell_area_um2,24419.9
jird_mvre,core_area_um2,72027.8
jird_mvre,die_area_um2,73191.9
jird_mvre,excepted_endpoints,1604
jird_mvre,exceptions,20
jird_mvre,hold_slack_ns,-0.089882
jird_mvre,max_delays_ns,10.943
jird_mvre,period_ns,0.943
jird_mvre,power_mw,164.974
jird_mvre,setup_slack_ns,-0.118453
jird_mvre,synth_cells,160958
jird_mvre,timed_endpoints,117368
jird_mvre,wire_length_um,1.4424e+06

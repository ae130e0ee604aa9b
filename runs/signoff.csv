name,figure,value
aoa,bench_measurement_cycles,512
aoa,bench_report_latency_cycles,432
aoa,cell_area_um2,8617.16
aoa,core_area_um2,19005.5
aoa,die_area_um2,28206.7
aoa,excepted_endpoints,1462
aoa,exceptions,14
aoa,hold_slack_ns,0.009891
aoa,max_delays_ns,11
aoa,period_ns,1
aoa,power_mw,54.6208
aoa,setup_slack_ns,0.028631
aoa,synth_cells,48728
aoa,timed_endpoints,44646
aoa,wire_length_um,266951

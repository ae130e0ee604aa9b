name,figure,value
aoa,bench_measurement_cycles,512
aoa,bench_report_latency_cycles,432
aoa,cell_area_um2,8626.14
aoa,core_area_um2,19005.5
aoa,die_area_um2,28206.7
aoa,excepted_endpoints,1462
aoa,exceptions,14
aoa,hold_slack_ns,0.013074
aoa,max_delays_ns,11
aoa,period_ns,1
aoa,power_mw,54.6265
aoa,setup_slack_ns,0.031899
aoa,synth_cells,48885
aoa,timed_endpoints,44690
aoa,wire_length_um,266990
aoa_1_1,bench_measurement_cycles,512
aoa_1_1,bench_report_latency_cycles,432
aoa_1_1,cell_area_um2,8727.34
aoa_1_1,core_area_um2,19005.5
aoa_1_1,die_area_um2,28206.7
aoa_1_1,excepted_endpoints,1514
aoa_1_1,exceptions,14
aoa_1_1,hold_slack_ns,0.012878
aoa_1_1,max_delays_ns,11
aoa_1_1,period_ns,1
aoa_1_1,power_mw,54.7782
aoa_1_1,setup_slack_ns,0.030249
aoa_1_1,synth_cells,49307
aoa_1_1,timed_endpoints,45186
aoa_1_1,wire_length_um,279544
aoa_1_2,bench_measurement_cycles,512
aoa_1_2,bench_report_latency_cycles,432
aoa_1_2,cell_area_um2,8521.31
aoa_1_2,core_area_um2,19005.5
aoa_1_2,die_area_um2,28206.7
aoa_1_2,excepted_endpoints,1514
aoa_1_2,exceptions,14
aoa_1_2,hold_slack_ns,0.011962
aoa_1_2,max_delays_ns,11
aoa_1_2,period_ns,1
aoa_1_2,power_mw,54.7812
aoa_1_2,setup_slack_ns,0.040937
aoa_1_2,synth_cells,49307
aoa_1_2,timed_endpoints,45186
aoa_1_2,wire_length_um,287896
aoa_1_3,bench_measurement_cycles,512
aoa_1_3,bench_report_latency_cycles,432
aoa_1_3,cell_area_um2,8836.4
aoa_1_3,core_area_um2,19005.5
aoa_1_3,die_area_um2,28206.7
aoa_1_3,excepted_endpoints,1514
aoa_1_3,exceptions,14
aoa_1_3,hold_slack_ns,0.011283
aoa_1_3,max_delays_ns,11
aoa_1_3,period_ns,1
aoa_1_3,power_mw,54.7037
aoa_1_3,setup_slack_ns,0.040139
aoa_1_3,synth_cells,49307
aoa_1_3,timed_endpoints,45186
aoa_1_3,wire_length_um,292480
aoa_1_4,bench_measurement_cycles,512
aoa_1_4,bench_report_latency_cycles,432
aoa_1_4,cell_area_um2,8836.4
aoa_1_4,core_area_um2,19005.5
aoa_1_4,die_area_um2,28206.7
aoa_1_4,excepted_endpoints,1514
aoa_1_4,exceptions,14
aoa_1_4,hold_slack_ns,0.011433
aoa_1_4,max_delays_ns,11
aoa_1_4,period_ns,1
aoa_1_4,power_mw,54.7124
aoa_1_4,setup_slack_ns,0.04014
aoa_1_4,synth_cells,49104
aoa_1_4,timed_endpoints,45214
aoa_1_4,wire_length_um,293120
aoa_1_5,bench_measurement_cycles,512
aoa_1_5,bench_report_latency_cycles,432
aoa_1_5,cell_area_um2,9000.42
aoa_1_5,core_area_um2,19005.5
aoa_1_5,die_area_um2,28206.7
aoa_1_5,energy_per_cycle_pj,50.4267
aoa_1_5,excepted_endpoints,1514
aoa_1_5,exceptions,14
aoa_1_5,hold_slack_ns,0.010637
aoa_1_5,max_delays_ns,10.833
aoa_1_5,period_ns,0.833
aoa_1_5,power_mw,60.5363
aoa_1_5,setup_slack_ns,0.002403
aoa_1_5,synth_cells,50693
aoa_1_5,timed_endpoints,45214
aoa_1_5,wire_length_um,297559
aoa_1_6,bench_measurement_cycles,512
aoa_1_6,bench_report_latency_cycles,432
aoa_1_6,cell_area_um2,9042.9
aoa_1_6,core_area_um2,27468.3
aoa_1_6,die_area_um2,28207
aoa_1_6,energy_per_cycle_pj,50.7803
aoa_1_6,excepted_endpoints,1512
aoa_1_6,exceptions,12
aoa_1_6,hold_slack_ns,0.018201
aoa_1_6,max_delays_ns,10.833
aoa_1_6,period_ns,0.833
aoa_1_6,power_mw,60.9607
aoa_1_6,setup_slack_ns,0.03622
aoa_1_6,synth_cells,50849
aoa_1_6,timed_endpoints,45214
aoa_1_6,wire_length_um,307968
aoa_1_6_1,bench_measurement_cycles,512
aoa_1_6_1,bench_report_latency_cycles,432
aoa_1_6_1,cell_area_um2,9042.9
aoa_1_6_1,core_area_um2,27468.3
aoa_1_6_1,die_area_um2,28207
aoa_1_6_1,energy_per_cycle_pj,50.7832
aoa_1_6_1,excepted_endpoints,1512
aoa_1_6_1,exceptions,12
aoa_1_6_1,hold_slack_ns,0.018201
aoa_1_6_1,max_delays_ns,10.833
aoa_1_6_1,period_ns,0.833
aoa_1_6_1,power_mw,60.9642
aoa_1_6_1,setup_slack_ns,0.03622
aoa_1_6_1,synth_cells,50739
aoa_1_6_1,timed_endpoints,45218
aoa_1_6_1,wire_length_um,308608

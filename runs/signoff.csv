name,figure,value
ymir_led,bench_latency_cycles,15
ymir_led,bench_peak_vectors_per_kcycle,1000
ymir_led,bench_vectors_per_kcycle,967.4
ymir_led,cell_area_um2,7721.73
ymir_led,core_area_um2,225630
ymir_led,die_area_um2,227812
ymir_led,excepted_endpoints,11318
ymir_led,exceptions,8
ymir_led,hold_slack_ns,0.003868
ymir_led,max_delays_ns,33.333
ymir_led,period_ns,1.111
ymir_led,power_mw,97.6161
ymir_led,setup_slack_ns,0.003264
ymir_led,synth_cells,36589
ymir_led,timed_endpoints,40476
ymir_led,wire_length_um,1.08653e+06
ymir_tile,bench_latency_cycles,15
ymir_tile,bench_peak_vectors_per_kcycle,1000
ymir_tile,bench_vectors_per_kcycle,967.4
ymir_tile,cell_area_um2,5756.97
ymir_tile,core_area_um2,9667.41
ymir_tile,die_area_um2,9970.1
ymir_tile,excepted_endpoints,0
ymir_tile,exceptions,1
ymir_tile,hold_slack_ns,0.007179
ymir_tile,period_ns,1.111
ymir_tile,power_mw,5.57206
ymir_tile,setup_slack_ns,0.000112
ymir_tile,synth_cells,37473
ymir_tile,timed_endpoints,20820
ymir_tile,wire_length_um,206108

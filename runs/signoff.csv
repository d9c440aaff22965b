name,figure,value
phrae_plp,bench_max_latency_cycles,5
phrae_plp,bench_peak_end_ns,41043
phrae_plp,bench_peak_start_ns,38622
phrae_plp,bench_sustained_beats_per_kcycle,1000
phrae_plp,cell_area_um2,8967.56
phrae_plp,core_area_um2,41700.2
phrae_plp,die_area_um2,43588.8
phrae_plp,excepted_endpoints,52118
phrae_plp,exceptions,15
phrae_plp,hold_slack_ns,0.013335
phrae_plp,max_delays_ns,6.176
phrae_plp,period_ns,1.176
phrae_plp,power_mw,75.6781
phrae_plp,setup_slack_ns,0.134372
phrae_plp,synth_cells,48282
phrae_plp,timed_endpoints,66663
phrae_plp,wire_length_um,548196
phrae_plp-2.0,bench_max_latency_cycles,5
phrae_plp-2.0,bench_peak_end_ns,41058
phrae_plp-2.0,bench_peak_start_ns,38637
phrae_plp-2.0,bench_sustained_beats_per_kcycle,1000
phrae_plp-2.0,cell_area_um2,9159.14
phrae_plp-2.0,core_area_um2,41700.2
phrae_plp-2.0,die_area_um2,43588.8
phrae_plp-2.0,excepted_endpoints,52440
phrae_plp-2.0,exceptions,15
phrae_plp-2.0,hold_slack_ns,0.012961
phrae_plp-2.0,max_delays_ns,6.176
phrae_plp-2.0,period_ns,1.176
phrae_plp-2.0,power_mw,75.9096
phrae_plp-2.0,setup_slack_ns,0.167898
phrae_plp-2.0,synth_cells,48080
phrae_plp-2.0,timed_endpoints,67138
phrae_plp-2.0,wire_length_um,539447
phrae_plp-2.1,bench_max_latency_cycles,5
phrae_plp-2.1,bench_peak_end_ns,41058
phrae_plp-2.1,bench_peak_start_ns,38637
phrae_plp-2.1,bench_sustained_beats_per_kcycle,1000
phrae_plp-2.1,cell_area_um2,9159.14
phrae_plp-2.1,core_area_um2,41700.2
phrae_plp-2.1,die_area_um2,43588.8
phrae_plp-2.1,excepted_endpoints,52442
phrae_plp-2.1,exceptions,15
phrae_plp-2.1,hold_slack_ns,0.012961
phrae_plp-2.1,max_delays_ns,6.176
phrae_plp-2.1,period_ns,1.176
phrae_plp-2.1,power_mw,75.9097
phrae_plp-2.1,setup_slack_ns,0.168529
phrae_plp-2.1,synth_cells,48087
phrae_plp-2.1,timed_endpoints,67140
phrae_plp-2.1,wire_length_um,539571
phrae_plp-3.0,bench_max_latency_cycles,5
phrae_plp-3.0,bench_peak_end_ns,41058
phrae_plp-3.0,bench_peak_start_ns,38637
phrae_plp-3.0,bench_sustained_beats_per_kcycle,1000
phrae_plp-3.0,cell_area_um2,9164.32
phrae_plp-3.0,core_area_um2,41700.2
phrae_plp-3.0,die_area_um2,43588.8
phrae_plp-3.0,excepted_endpoints,52450
phrae_plp-3.0,exceptions,15
phrae_plp-3.0,hold_slack_ns,0.013208
phrae_plp-3.0,max_delays_ns,6.176
phrae_plp-3.0,period_ns,1.176
phrae_plp-3.0,power_mw,75.9329
phrae_plp-3.0,setup_slack_ns,0.193698
phrae_plp-3.0,synth_cells,48087
phrae_plp-3.0,timed_endpoints,67144
phrae_plp-3.0,wire_length_um,543495
phrae_plp-4.0,bench_max_latency_cycles,5
phrae_plp-4.0,bench_peak_end_ns,34946
phrae_plp-4.0,bench_peak_start_ns,32887
phrae_plp-4.0,bench_sustained_beats_per_kcycle,1000
phrae_plp-4.0,cell_area_um2,9266.57
phrae_plp-4.0,core_area_um2,41700.2
phrae_plp-4.0,die_area_um2,43588.8
phrae_plp-4.0,excepted_endpoints,52444
phrae_plp-4.0,exceptions,15
phrae_plp-4.0,hold_slack_ns,0.013614
phrae_plp-4.0,max_delays_ns,6
phrae_plp-4.0,period_ns,1
phrae_plp-4.0,power_mw,84.3662
phrae_plp-4.0,setup_slack_ns,0.079312
phrae_plp-4.0,synth_cells,48886
phrae_plp-4.0,timed_endpoints,67141
phrae_plp-4.0,wire_length_um,553186
phrae_plp-4.1,bench_max_latency_cycles,5
phrae_plp-4.1,bench_peak_end_ns,34946
phrae_plp-4.1,bench_peak_start_ns,32887
phrae_plp-4.1,bench_sustained_beats_per_kcycle,1000
phrae_plp-4.1,cell_area_um2,7982.32
phrae_plp-4.1,core_area_um2,41700.2
phrae_plp-4.1,die_area_um2,43588.8
phrae_plp-4.1,excepted_endpoints,51596
phrae_plp-4.1,exceptions,15
phrae_plp-4.1,hold_slack_ns,0.013011
phrae_plp-4.1,max_delays_ns,6
phrae_plp-4.1,period_ns,1
phrae_plp-4.1,power_mw,83.2771
phrae_plp-4.1,setup_slack_ns,0.059939
phrae_plp-4.1,synth_cells,41935
phrae_plp-4.1,timed_endpoints,66084
phrae_plp-4.1,wire_length_um,507957
phrae_plp-4.2,bench_max_latency_cycles,5
phrae_plp-4.2,bench_peak_end_ns,34946
phrae_plp-4.2,bench_peak_start_ns,32887
phrae_plp-4.2,bench_sustained_beats_per_kcycle,1000
phrae_plp-4.2,cell_area_um2,8226.4
phrae_plp-4.2,core_area_um2,41700.2
phrae_plp-4.2,die_area_um2,43588.8
phrae_plp-4.2,excepted_endpoints,51800
phrae_plp-4.2,exceptions,15
phrae_plp-4.2,hold_slack_ns,0.0136
phrae_plp-4.2,max_delays_ns,6
phrae_plp-4.2,period_ns,1
phrae_plp-4.2,power_mw,80.6141
phrae_plp-4.2,setup_slack_ns,0.0828
phrae_plp-4.2,synth_cells,42323
phrae_plp-4.2,timed_endpoints,66239
phrae_plp-4.2,wire_length_um,514063
phrae_plp-4.3,bench_max_latency_cycles,5
phrae_plp-4.3,bench_peak_end_ns,34946
phrae_plp-4.3,bench_peak_start_ns,32887
phrae_plp-4.3,bench_sustained_beats_per_kcycle,1000
phrae_plp-4.3,cell_area_um2,8170.73
phrae_plp-4.3,core_area_um2,41700.2
phrae_plp-4.3,die_area_um2,43588.8
phrae_plp-4.3,excepted_endpoints,51848
phrae_plp-4.3,exceptions,15
phrae_plp-4.3,hold_slack_ns,0.014349
phrae_plp-4.3,max_delays_ns,6
phrae_plp-4.3,period_ns,1
phrae_plp-4.3,power_mw,80.368
phrae_plp-4.3,setup_slack_ns,0.070512
phrae_plp-4.3,synth_cells,42579
phrae_plp-4.3,timed_endpoints,66293
phrae_plp-4.3,wire_length_um,512044
phrae_plp-eco,bench_max_latency_cycles,5
phrae_plp-eco,bench_peak_end_ns,41058
phrae_plp-eco,bench_peak_start_ns,38637
phrae_plp-eco,bench_sustained_beats_per_kcycle,1000
phrae_plp-eco,cell_area_um2,8994.43
phrae_plp-eco,core_area_um2,41700.2
phrae_plp-eco,die_area_um2,43588.8
phrae_plp-eco,excepted_endpoints,52146
phrae_plp-eco,exceptions,15
phrae_plp-eco,hold_slack_ns,0.012938
phrae_plp-eco,max_delays_ns,6.176
phrae_plp-eco,period_ns,1.176
phrae_plp-eco,power_mw,75.6829
phrae_plp-eco,setup_slack_ns,0.133479
phrae_plp-eco,synth_cells,60833
phrae_plp-eco,timed_endpoints,66695
phrae_plp-eco,wire_length_um,550410

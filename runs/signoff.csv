name,figure,value
phrae_plp,bench_max_latency_cycles,5
phrae_plp,bench_peak_end_ns,45836
phrae_plp,bench_peak_start_ns,43415
phrae_plp,bench_sustained_beats_per_kcycle,1000
phrae_plp,cell_area_um2,9236.52
phrae_plp,core_area_um2,41700.2
phrae_plp,die_area_um2,43588.8
phrae_plp,excepted_endpoints,53546
phrae_plp,exceptions,15
phrae_plp,hold_slack_ns,0.013587
phrae_plp,max_delays_ns,6.176
phrae_plp,period_ns,1.176
phrae_plp,power_mw,75.6595
phrae_plp,setup_slack_ns,0.127651
phrae_plp,synth_cells,49950
phrae_plp,timed_endpoints,68406
phrae_plp,wire_length_um,546673

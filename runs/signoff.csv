name,figure,value
ntd,bench_passthrough_cycles,2
ntd,bench_turnaround_cycles,5
ntd,bench_wave_cycles,3168
ntd,cell_area_um2,9210.58
ntd,core_area_um2,32481.9
ntd,die_area_um2,34721.4
ntd,excepted_endpoints,38070
ntd,exceptions,12
ntd,hold_slack_ns,0.00918
ntd,max_delays_ns,10.889
ntd,period_ns,0.889
ntd,power_mw,44.6674
ntd,setup_slack_ns,0.024382
ntd,synth_cells,56337
ntd,timed_endpoints,69783
ntd,wire_length_um,609780

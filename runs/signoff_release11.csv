name,figure,value
ntd,bench_passthrough_cycles,2
ntd,bench_turnaround_cycles,5
ntd,bench_wave_cycles,3168
ntd,cell_area_um2,9463.38
ntd,core_area_um2,32481.9
ntd,die_area_um2,34721.4
ntd,excepted_endpoints,260
ntd,exceptions,8
ntd,hold_slack_ns,0.007
ntd,max_delays_ns,0.889
ntd,period_ns,0.889
ntd,power_mw,45.0677
ntd,setup_slack_ns,0.018226
ntd,synth_cells,57668
ntd,timed_endpoints,40238
ntd,wire_length_um,635497

# written by signoff run signoff/ntd.toml --record in run release (make signoff, release 1.0); release 1.1's record is signoff.csv
name,figure,value
ntd,bench_passthrough_cycles,2
ntd,bench_turnaround_cycles,5
ntd,bench_wave_cycles,3168
ntd,cell_area_um2,9923.51
ntd,core_area_um2,32481.9
ntd,die_area_um2,34721.4
ntd,excepted_endpoints,260
ntd,exceptions,8
ntd,hold_slack_ns,0.001236
ntd,max_delays_ns,0.889
ntd,period_ns,0.889
ntd,power_mw,57.3549
ntd,setup_slack_ns,0.000187
ntd,synth_cells,61053
ntd,timed_endpoints,40204
ntd,wire_length_um,606050

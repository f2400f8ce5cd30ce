name,figure,value
tru,bench_cycles,5881
tru,bench_loop_latency_cycles,15
tru,bench_residual_left,221.58
tru,bench_words_per_cycle,1
tru,cell_area_um2,9254.35
tru,core_area_um2,25108.1
tru,die_area_um2,26583.6
tru,excepted_endpoints,352
tru,exceptions,17
tru,hold_slack_ns,0.006048
tru,max_delays_ns,0.5
tru,period_ns,0.8889
tru,power_mw,88.8389
tru,setup_slack_ns,0.016141
tru,synth_cells,65360
tru,timed_endpoints,37567
tru,wire_length_um,312880

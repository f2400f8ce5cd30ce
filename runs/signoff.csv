name,figure,value
tru,bench_cycles,5881
tru,bench_loop_latency_cycles,15
tru,bench_residual_left,221.58
tru,bench_words_per_cycle,1
tru,cell_area_um2,9248.01
tru,core_area_um2,25108.1
tru,die_area_um2,26583.6
tru,excepted_endpoints,352
tru,exceptions,17
tru,hold_slack_ns,0.001644
tru,max_delays_ns,0.5
tru,period_ns,0.8889
tru,power_mw,88.6177
tru,setup_slack_ns,-0.001593
tru,synth_cells,65538
tru,timed_endpoints,37437
tru,wire_length_um,314646

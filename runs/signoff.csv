name,figure,value
tru,bench_cycles,5881
tru,bench_loop_latency_cycles,15
tru,bench_residual_left,53.11
tru,bench_words_per_cycle,1
tru,cell_area_um2,8832.64
tru,core_area_um2,25108.1
tru,die_area_um2,26583.6
tru,excepted_endpoints,352
tru,exceptions,17
tru,hold_slack_ns,0.00034
tru,max_delays_ns,0.5
tru,period_ns,0.8889
tru,power_mw,88.0032
tru,setup_slack_ns,0.019502
tru,synth_cells,62686
tru,timed_endpoints,36952
tru,wire_length_um,300090

name,figure,value
mtf,bench_beats_per_kcycle,1000
mtf,bench_cycles,7345
mtf,bench_heads_per_kcycle,692
mtf,cell_area_um2,28182
mtf,core_area_um2,101407
mtf,die_area_um2,104200
mtf,excepted_endpoints,176
mtf,exceptions,10
mtf,hold_slack_ns,0.005101
mtf,max_delays_ns,4.68
mtf,period_ns,0.68
mtf,power_mw,319.017
mtf,setup_slack_ns,0.001568
mtf,synth_cells,108480
mtf,timed_endpoints,192812
mtf,wire_length_um,3.23015e+06

name,figure,value
mtf,bench_beats_per_kcycle,1000
mtf,bench_cycles,7345
mtf,bench_heads_per_kcycle,692
mtf,cell_area_um2,28769.6
mtf,core_area_um2,101407
mtf,die_area_um2,104200
mtf,excepted_endpoints,7210
mtf,exceptions,12
mtf,hold_slack_ns,0.003588
mtf,max_delays_ns,9.68
mtf,period_ns,0.68
mtf,power_mw,432.294
mtf,setup_slack_ns,-0.026696
mtf,synth_cells,107398
mtf,timed_endpoints,192369
mtf,wire_length_um,3.31608e+06

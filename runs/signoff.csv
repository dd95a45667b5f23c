name,figure,value
mtf,bench_beats_per_kcycle,1000
mtf,bench_cycles,7345
mtf,bench_heads_per_kcycle,692
mtf,cell_area_um2,28944.3
mtf,core_area_um2,101407
mtf,die_area_um2,104200
mtf,excepted_endpoints,176
mtf,exceptions,10
mtf,hold_slack_ns,0.003921
mtf,max_delays_ns,4.68
mtf,period_ns,0.68
mtf,power_mw,429.116
mtf,setup_slack_ns,-0.013893
mtf,synth_cells,108374
mtf,timed_endpoints,192880
mtf,wire_length_um,3.25571e+06

name,figure,value
mtf,bench_beats_per_kcycle,1000
mtf,bench_cycles,7345
mtf,bench_heads_per_kcycle,692
mtf,cell_area_um2,28100
mtf,core_area_um2,101422
mtf,die_area_um2,104216
mtf,excepted_endpoints,7270
mtf,exceptions,12
mtf,hold_slack_ns,0.005104
mtf,max_delays_ns,9.68
mtf,period_ns,0.68
mtf,power_mw,417.42
mtf,setup_slack_ns,-0.054817
mtf,synth_cells,105331
mtf,timed_endpoints,181634
mtf,wire_length_um,3.30819e+06

name,figure,value
mtf,bench_beats_per_kcycle,1000
mtf,bench_cycles,7345
mtf,bench_heads_per_kcycle,692
mtf,cell_area_um2,28960.5
mtf,core_area_um2,101407
mtf,die_area_um2,104200
mtf,excepted_endpoints,7238
mtf,exceptions,12
mtf,hold_slack_ns,0.006981
mtf,max_delays_ns,9.68
mtf,period_ns,0.68
mtf,power_mw,431.158
mtf,setup_slack_ns,-0.059961
mtf,synth_cells,107398
mtf,timed_endpoints,192416
mtf,wire_length_um,3.37876e+06

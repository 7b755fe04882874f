name,figure,value
lmm,bench_refactor_cycles,85
lmm,bench_step_cycles,75
lmm,cell_area_um2,842558
lmm,core_area_um2,7.3897e+06
lmm,die_area_um2,7.5076e+06
lmm,excepted_endpoints,5976
lmm,exceptions,10
lmm,hold_slack_ns,0.051794
lmm,max_delays_ns,12
lmm,period_ns,12
lmm,power_mw,128.224
lmm,setup_slack_ns,0.173027
lmm,synth_cells,75736
lmm,timed_endpoints,61346
lmm,wire_length_um,4.62409e+06

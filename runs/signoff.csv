name,figure,value
lmm,bench_refactor_cycles,85
lmm,bench_step_cycles,75
lmm,cell_area_um2,856102
lmm,core_area_um2,7.3897e+06
lmm,die_area_um2,7.5076e+06
lmm,excepted_endpoints,6448
lmm,exceptions,10
lmm,hold_slack_ns,0.047884
lmm,max_delays_ns,12
lmm,period_ns,12
lmm,power_mw,128.055
lmm,setup_slack_ns,-0.711758
lmm,synth_cells,75736
lmm,timed_endpoints,61346
lmm,wire_length_um,4.6703e+06

name,figure,value
lmm,cell_area_um2,842703
lmm,core_area_um2,7.3897e+06
lmm,die_area_um2,7.5076e+06
lmm,excepted_endpoints,5976
lmm,exceptions,10
lmm,hold_slack_ns,0.056463
lmm,max_delays_ns,12
lmm,period_ns,12
lmm,setup_slack_ns,0.178417
lmm,synth_cells,75714
lmm,timed_endpoints,60396
lmm,wire_length_um,4.6082e+06
lmm_eco,bench_refactor_cycles,85
lmm_eco,bench_step_cycles,75
lmm_eco,cell_area_um2,842365
lmm_eco,core_area_um2,7.3897e+06
lmm_eco,die_area_um2,7.5076e+06
lmm_eco,excepted_endpoints,5976
lmm_eco,exceptions,10
lmm_eco,hold_slack_ns,0.051548
lmm_eco,max_delays_ns,12
lmm_eco,period_ns,12
lmm_eco,power_mw,127.424
lmm_eco,setup_slack_ns,0.136256
lmm_eco,synth_cells,75786
lmm_eco,timed_endpoints,60404
lmm_eco,wire_length_um,4.61913e+06

name,figure,value
lmm,bench_refactor_cycles,255
lmm,bench_step_cycles,75
lmm,cell_area_um2,848855
lmm,core_area_um2,7.3897e+06
lmm,die_area_um2,7.5076e+06
lmm,excepted_endpoints,6020
lmm,exceptions,10
lmm,hold_slack_ns,0.034228
lmm,max_delays_ns,12
lmm,period_ns,12
lmm,power_mw,129.064
lmm,setup_slack_ns,0.094275
lmm,synth_cells,76571
lmm,timed_endpoints,60500
lmm,wire_length_um,4.64246e+06
lmm_eco,bench_refactor_cycles,255
lmm_eco,bench_step_cycles,75
lmm_eco,cell_area_um2,848855
lmm_eco,core_area_um2,7.3897e+06
lmm_eco,die_area_um2,7.5076e+06
lmm_eco,excepted_endpoints,6020
lmm_eco,exceptions,10
lmm_eco,hold_slack_ns,0.034228
lmm_eco,max_delays_ns,12
lmm_eco,period_ns,12
lmm_eco,power_mw,129.042
lmm_eco,setup_slack_ns,0.094698
lmm_eco,synth_cells,76706
lmm_eco,timed_endpoints,60502
lmm_eco,wire_length_um,4.64448e+06

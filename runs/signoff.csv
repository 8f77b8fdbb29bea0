name,figure,value
eq_detector,bench_decisions_per_cycle,1
eq_detector,bench_latency_cycles,52
eq_detector,cell_area_um2,501893
eq_detector,core_area_um2,4.89668e+06
eq_detector,die_area_um2,5.00089e+06
eq_detector,excepted_endpoints,12176
eq_detector,exceptions,68
eq_detector,hold_slack_ns,0.022401
eq_detector,latency_spread_cycles,0
eq_detector,max_delays_ns,109.39
eq_detector,period_ns,12.195
eq_detector,power_mw,124.331
eq_detector,setup_slack_ns,0.025356
eq_detector,synth_cells,42989
eq_detector,timed_endpoints,54082
eq_detector,wire_length_um,2.74292e+06
eq_detector_eco,bench_decisions_per_cycle,1
eq_detector_eco,bench_latency_cycles,52
eq_detector_eco,cell_area_um2,501888
eq_detector_eco,core_area_um2,4.89668e+06
eq_detector_eco,die_area_um2,5.00089e+06
eq_detector_eco,excepted_endpoints,12172
eq_detector_eco,exceptions,68
eq_detector_eco,hold_slack_ns,0.022401
eq_detector_eco,latency_spread_cycles,0
eq_detector_eco,max_delays_ns,109.39
eq_detector_eco,period_ns,12.195
eq_detector_eco,power_mw,124.09
eq_detector_eco,setup_slack_ns,0.027054
eq_detector_eco,synth_cells,42984
eq_detector_eco,timed_endpoints,54079
eq_detector_eco,wire_length_um,2.74301e+06

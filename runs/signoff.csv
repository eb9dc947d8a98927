name,figure,value
mdet,bench_cycles_per_vector,16
mdet,bench_latency_cycles,58
mdet,cell_area_um2,8058.44
mdet,core_area_um2,213511
mdet,die_area_um2,214173
mdet,excepted_endpoints,304
mdet,exceptions,16
mdet,hold_slack_ns,0.0101
mdet,max_delays_ns,0.889
mdet,period_ns,0.889
mdet,power_mw,179.209
mdet,setup_slack_ns,0.031838
mdet,synth_cells,34858
mdet,timed_endpoints,43994
mdet,wire_length_um,1.56096e+06
mdet_reset,bench_cycles_per_vector,16
mdet_reset,bench_latency_cycles,58
mdet_reset,cell_area_um2,8058.44
mdet_reset,core_area_um2,213511
mdet_reset,die_area_um2,214173
mdet_reset,excepted_endpoints,296
mdet_reset,exceptions,16
mdet_reset,hold_slack_ns,0.0101
mdet_reset,max_delays_ns,0.889
mdet_reset,period_ns,0.889
mdet_reset,power_mw,179.036
mdet_reset,setup_slack_ns,0.031838
mdet_reset,synth_cells,34856
mdet_reset,timed_endpoints,43992
mdet_reset,wire_length_um,1.56103e+06
mdet_tile,cell_area_um2,4925.88
mdet_tile,core_area_um2,7718.77
mdet_tile,die_area_um2,8062.16
mdet_tile,excepted_endpoints,0
mdet_tile,exceptions,4
mdet_tile,hold_slack_ns,0.015285
mdet_tile,period_ns,0.889
mdet_tile,power_mw,8.96993
mdet_tile,setup_slack_ns,0.021727
mdet_tile,synth_cells,26437
mdet_tile,timed_endpoints,23478
mdet_tile,wire_length_um,139746

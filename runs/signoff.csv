name,figure,value
mdet,bench_cycles_per_vector,16
mdet,bench_latency_cycles,58
mdet,cell_area_um2,7888.6
mdet,core_area_um2,213511
mdet,die_area_um2,214173
mdet,excepted_endpoints,292
mdet,exceptions,16
mdet,hold_slack_ns,0.007041
mdet,max_delays_ns,0.889
mdet,period_ns,0.889
mdet,power_mw,178.606
mdet,setup_slack_ns,0.061965
mdet,synth_cells,35741
mdet,timed_endpoints,43990
mdet,wire_length_um,1.54702e+06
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

name,figure,value
rae,bench_samples_per_cycle,4
rae,cell_area_um2,541294
rae,core_area_um2,5.43052e+06
rae,die_area_um2,5.5557e+06
rae,excepted_endpoints,37882
rae,exceptions,24
rae,hold_slack_ns,0.171693
rae,max_delays_ns,10
rae,period_ns,12.5
rae,power_mw,151.57
rae,setup_slack_ns,0.055632
rae,synth_cells,38394
rae,timed_endpoints,57045
rae,wire_length_um,4.16542e+06

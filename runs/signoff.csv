name,figure,value
rae,bench_samples_per_cycle,4
rae,cell_area_um2,586509
rae,core_area_um2,5.43052e+06
rae,die_area_um2,5.5557e+06
rae,excepted_endpoints,39172
rae,exceptions,24
rae,hold_slack_ns,0.170977
rae,max_delays_ns,10
rae,period_ns,12.5
rae,power_mw,156.664
rae,setup_slack_ns,1.1055
rae,synth_cells,40763
rae,timed_endpoints,59770
rae,wire_length_um,4.29317e+06
rae_100,bench_samples_per_cycle,4
rae_100,cell_area_um2,586509
rae_100,core_area_um2,5.43052e+06
rae_100,die_area_um2,5.5557e+06
rae_100,excepted_endpoints,39172
rae_100,exceptions,24
rae_100,hold_slack_ns,0.170977
rae_100,max_delays_ns,10
rae_100,period_ns,10
rae_100,power_mw,193.289
rae_100,setup_slack_ns,0.300742
rae_100,synth_cells,40763
rae_100,timed_endpoints,59770
rae_100,wire_length_um,4.29317e+06

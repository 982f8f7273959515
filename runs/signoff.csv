name,figure,value
rae,bench_samples_per_cycle,4
rae,cell_area_um2,602279
rae,core_area_um2,5.43052e+06
rae,die_area_um2,5.5557e+06
rae,excepted_endpoints,14062
rae,exceptions,23
rae,hold_slack_ns,0.111774
rae,max_delays_ns,10
rae,period_ns,12.5
rae,power_mw,166.946
rae,setup_slack_ns,0.114871
rae,synth_cells,36382
rae,timed_endpoints,55153
rae,wire_length_um,4.80866e+06
rae_eco,bench_samples_per_cycle,4
rae_eco,cell_area_um2,602288
rae_eco,core_area_um2,5.43052e+06
rae_eco,die_area_um2,5.5557e+06
rae_eco,excepted_endpoints,14062
rae_eco,exceptions,23
rae_eco,hold_slack_ns,0.112744
rae_eco,max_delays_ns,10
rae_eco,period_ns,12.5
rae_eco,power_mw,166.946
rae_eco,setup_slack_ns,0.114881
rae_eco,synth_cells,36931
rae_eco,timed_endpoints,55153
rae_eco,wire_length_um,4.80869e+06

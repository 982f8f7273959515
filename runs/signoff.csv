name,figure,value
rae,bench_samples_per_cycle,4
rae,cell_area_um2,588566
rae,core_area_um2,5.43052e+06
rae,die_area_um2,5.5557e+06
rae,excepted_endpoints,14062
rae,exceptions,23
rae,hold_slack_ns,0.017228
rae,max_delays_ns,10
rae,period_ns,12.5
rae,power_mw,163.722
rae,setup_slack_ns,0.257733
rae,synth_cells,36382
rae,timed_endpoints,55153
rae,wire_length_um,4.77215e+06

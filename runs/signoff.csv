name,figure,value
rae,bench_samples_per_cycle,4
rae,cell_area_um2,585637
rae,core_area_um2,5.48181e+06
rae,die_area_um2,5.59863e+06
rae,excepted_endpoints,39244
rae,exceptions,24
rae,hold_slack_ns,0.170647
rae,max_delays_ns,10
rae,period_ns,12.5
rae,power_mw,156.039
rae,setup_slack_ns,0.325739
rae,synth_cells,41017
rae,timed_endpoints,59854
rae,wire_length_um,4.34899e+06
rae_100,bench_samples_per_cycle,4
rae_100,cell_area_um2,585637
rae_100,core_area_um2,5.48181e+06
rae_100,die_area_um2,5.59863e+06
rae_100,excepted_endpoints,39244
rae_100,exceptions,24
rae_100,hold_slack_ns,0.170647
rae_100,max_delays_ns,10
rae_100,period_ns,10
rae_100,power_mw,192.506
rae_100,setup_slack_ns,0.252519
rae_100,synth_cells,41017
rae_100,timed_endpoints,59854
rae_100,wire_length_um,4.34899e+06

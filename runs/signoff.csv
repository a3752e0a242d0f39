name,figure,value
bhangradrum,bench_iteration_cycles,2115
bhangradrum,bench_peak_end_ns,2.09024e+06
bhangradrum,bench_peak_start_ns,2.02679e+06
bhangradrum,cell_area_um2,1.1002e+06
bhangradrum,core_area_um2,6.13231e+06
bhangradrum,die_area_um2,1.04782e+07
bhangradrum,excepted_endpoints,796
bhangradrum,exceptions,15
bhangradrum,hold_slack_ns,0.049321
bhangradrum,max_delays_ns,10
bhangradrum,period_ns,10
bhangradrum,power_mw,72.3581
bhangradrum,setup_slack_ns,0.168529
bhangradrum,synth_cells,49430
bhangradrum,timed_endpoints,68266
bhangradrum,wire_length_um,5.52843e+06
bhangradrum-eco,bench_iteration_cycles,2115
bhangradrum-eco,bench_peak_end_ns,2.09024e+06
bhangradrum-eco,bench_peak_start_ns,2.02679e+06
bhangradrum-eco,cell_area_um2,1.10749e+06
bhangradrum-eco,core_area_um2,6.13231e+06
bhangradrum-eco,die_area_um2,1.04782e+07
bhangradrum-eco,excepted_endpoints,812
bhangradrum-eco,exceptions,15
bhangradrum-eco,hold_slack_ns,0.050917
bhangradrum-eco,max_delays_ns,10
bhangradrum-eco,period_ns,10
bhangradrum-eco,power_mw,72.8609
bhangradrum-eco,setup_slack_ns,0.147202
bhangradrum-eco,synth_cells,48962
bhangradrum-eco,timed_endpoints,69585
bhangradrum-eco,wire_length_um,5.61502e+06

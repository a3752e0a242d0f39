name,figure,value
bhangradrum,bench_iteration_cycles,2115
bhangradrum,bench_peak_end_ns,2.09024e+06
bhangradrum,bench_peak_start_ns,2.02679e+06
bhangradrum,cell_area_um2,1.13206e+06
bhangradrum,core_area_um2,5.99976e+06
bhangradrum,die_area_um2,1.03041e+07
bhangradrum,excepted_endpoints,764
bhangradrum,exceptions,15
bhangradrum,hold_slack_ns,-0.042516
bhangradrum,max_delays_ns,10
bhangradrum,period_ns,10
bhangradrum,power_mw,52.1177
bhangradrum,setup_slack_ns,-4.49835
bhangradrum,synth_cells,59178
bhangradrum,timed_endpoints,66569
bhangradrum,wire_length_um,5.89795e+06

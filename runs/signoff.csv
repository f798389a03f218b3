name,figure,value
acq_channel,cell_area_um2,289589
acq_channel,core_area_um2,939899
acq_channel,die_area_um2,957008
acq_channel,excepted_endpoints,250
acq_channel,exceptions,10
acq_channel,hold_slack_ns,0.089474
acq_channel,max_delays_ns,24.5
acq_channel,period_ns,10
acq_channel,power_mw,13.1522
acq_channel,setup_slack_ns,0.24371
acq_channel,synth_cells,17563
acq_channel,timed_endpoints,18479
acq_channel,wire_length_um,728813
acq_chip,bench_idle_from_ns,976417
acq_chip,bench_idle_to_ns,1.12642e+06
acq_chip,bench_search_cycles,11542
acq_chip,bench_workload_from_ns,4.63812e+06
acq_chip,bench_workload_power_from_ns,5.08812e+06
acq_chip,bench_workload_power_to_ns,5.33812e+06
acq_chip,bench_workload_to_ns,5.68222e+06
acq_chip,cell_area_um2,418401
acq_chip,core_area_um2,8.11139e+06
acq_chip,die_area_um2,1.23904e+07
acq_chip,excepted_endpoints,7712
acq_chip,exceptions,28
acq_chip,hold_slack_ns,0.092653
acq_chip,max_delays_ns,94
acq_chip,period_ns,10
acq_chip,power_mw,87.8056
acq_chip,setup_slack_ns,0.11812
acq_chip,synth_cells,21054
acq_chip,timed_endpoints,27970
acq_chip,wire_length_um,1.88348e+06
acq_chip_eco,bench_idle_from_ns,1.18002e+06
acq_chip_eco,bench_idle_to_ns,1.33002e+06
acq_chip_eco,bench_search_cycles,11542
acq_chip_eco,bench_workload_from_ns,4.61172e+06
acq_chip_eco,bench_workload_to_ns,5.68812e+06
acq_chip_eco,cell_area_um2,405346
acq_chip_eco,core_area_um2,8.11139e+06
acq_chip_eco,die_area_um2,1.23904e+07
acq_chip_eco,excepted_endpoints,6776
acq_chip_eco,exceptions,29
acq_chip_eco,hold_slack_ns,0.095482
acq_chip_eco,max_delays_ns,94
acq_chip_eco,period_ns,10
acq_chip_eco,power_mw,106.982
acq_chip_eco,setup_slack_ns,0.242149
acq_chip_eco,synth_cells,19371
acq_chip_eco,timed_endpoints,23822
acq_chip_eco,wire_length_um,1.79749e+06

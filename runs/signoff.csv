name,figure,value
harq,aspect_ratio,1.60116
harq,bench_cycles,17750
harq,bench_latency_cycles,13
harq,bench_llr_per_cycle,10.97
harq,bench_peak_llr_per_cycle,16
harq,cell_area_um2,24640.7
harq,core_area_um2,54053
harq,die_area_um2,55090.5
harq,excepted_endpoints,8060
harq,exceptions,15
harq,hold_slack_ns,0.007889
harq,max_delays_ns,10.9042
harq,period_ns,0.9042
harq,power_mw,109.206
harq,setup_slack_ns,0.024369
harq,std_cell_utilisation_pct,48.2119
harq,synth_cells,134875
harq,timed_endpoints,98497
harq,wire_length_um,1.59657e+06
harq_eco,aspect_ratio,1.60116
harq_eco,bench_cycles,17512
harq_eco,bench_latency_cycles,13
harq_eco,bench_llr_per_cycle,11.12
harq_eco,bench_peak_llr_per_cycle,16
harq_eco,cell_area_um2,24640.7
harq_eco,core_area_um2,54053
harq_eco,die_area_um2,55090.5
harq_eco,excepted_endpoints,8064
harq_eco,exceptions,15
harq_eco,hold_slack_ns,0.007891
harq_eco,max_delays_ns,10.9042
harq_eco,period_ns,0.9042
harq_eco,power_mw,109.603
harq_eco,setup_slack_ns,0.026979
harq_eco,std_cell_utilisation_pct,48.2119
harq_eco,synth_cells,136164
harq_eco,timed_endpoints,98501
harq_eco,wire_length_um,1.59749e+06

name,figure,value
harq,aspect_ratio,1.6
harq,bench_cycles,24560
harq,bench_latency_cycles,12
harq,bench_llr_per_cycle,7.85
harq,bench_peak_llr_per_cycle,16
harq,cell_area_um2,22228.2
harq,core_area_um2,48299.5
harq,die_area_um2,49280.4
harq,excepted_endpoints,6242
harq,exceptions,18
harq,hold_slack_ns,0.011175
harq,max_delays_ns,10.9042
harq,period_ns,0.9042
harq,power_mw,119.176
harq,setup_slack_ns,0.032413
harq,synth_cells,117230
harq,timed_endpoints,72949
harq,wire_length_um,1.40627e+06

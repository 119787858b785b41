name,figure,value
kottayam_abd,bench_sample_latency_cycles,5
kottayam_abd,bench_search_cycles,6521
kottayam_abd,cell_area_um2,615537
kottayam_abd,core_area_um2,5.2434e+06
kottayam_abd,die_area_um2,5.34381e+06
kottayam_abd,excepted_endpoints,3754
kottayam_abd,exceptions,12
kottayam_abd,hold_slack_ns,0.028631
kottayam_abd,max_delays_ns,12.307
kottayam_abd,period_ns,12.307
kottayam_abd,power_mw,151.749
kottayam_abd,setup_slack_ns,0.072921
kottayam_abd,synth_cells,45695
kottayam_abd,timed_endpoints,44895
kottayam_abd,wire_length_um,2.90313e+06

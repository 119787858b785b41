name,figure,value
kottayam_abd,bench_sample_latency_cycles,5
kottayam_abd,bench_search_cycles,6521
kottayam_abd,cell_area_um2,646053
kottayam_abd,core_area_um2,5.30419e+06
kottayam_abd,die_area_um2,5.40588e+06
kottayam_abd,excepted_endpoints,3712
kottayam_abd,exceptions,12
kottayam_abd,hold_slack_ns,0.03194
kottayam_abd,max_delays_ns,12.307
kottayam_abd,period_ns,12.307
kottayam_abd,power_mw,181.605
kottayam_abd,setup_slack_ns,0.22662
kottayam_abd,synth_cells,50915
kottayam_abd,timed_endpoints,42778
kottayam_abd,wire_length_um,3.0457e+06

name,figure,value
hydroid_rxtl,bench_first_header_cycles,11
hydroid_rxtl,bench_posted_bytes_per_cycle,8.93
hydroid_rxtl,bench_read4k_cycles,272
hydroid_rxtl,cell_area_um2,2.52028e+06
hydroid_rxtl,core_area_um2,6.79404e+06
hydroid_rxtl,die_area_um2,6.90981e+06
hydroid_rxtl,excepted_endpoints,1826
hydroid_rxtl,exceptions,30
hydroid_rxtl,hold_slack_ns,0.076061
hydroid_rxtl,max_delays_ns,6
hydroid_rxtl,period_ns,8
hydroid_rxtl,power_mw,134.964
hydroid_rxtl,setup_slack_ns,0.486426
hydroid_rxtl,synth_cells,104677
hydroid_rxtl,timed_endpoints,96931
hydroid_rxtl,wire_length_um,1.15545e+07

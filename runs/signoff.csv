name,figure,value
ascolite,bench_merge_latency_cycles,19
ascolite,bench_singles_msps,50
ascolite,bench_virus_bus_busy_pct,100
ascolite,bench_virus_from_ns,70129
ascolite,bench_virus_lane0_msps,12.48
ascolite,bench_virus_lane0_toggle_pct,76.4
ascolite,bench_virus_lane1_msps,12.48
ascolite,bench_virus_lane1_toggle_pct,76.1
ascolite,bench_virus_lane2_msps,12.48
ascolite,bench_virus_lane2_toggle_pct,76.7
ascolite,bench_virus_lane3_msps,12.48
ascolite,bench_virus_lane3_toggle_pct,76.5
ascolite,bench_virus_pass_pct,100
ascolite,bench_virus_to_ns,95129
ascolite,cell_area_um2,1.13374e+06
ascolite,core_area_um2,5.09644e+06
ascolite,die_area_um2,9.11436e+06
ascolite,excepted_endpoints,43463
ascolite,exceptions,40
ascolite,hold_slack_ns,0.133152
ascolite,max_delays_ns,10
ascolite,period_ns,10
ascolite,power_mw,122.255
ascolite,setup_slack_ns,0.614474
ascolite,synth_cells,43410
ascolite,timed_endpoints,102272
ascolite,wire_length_um,4.17705e+06

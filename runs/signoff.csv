name,figure,value
ascolite,bench_drain_one_lane_cycles,2
ascolite,bench_drain_two_lanes_cycles,1.016
ascolite,bench_merge_latency_cycles,19
ascolite,bench_singles_msps,50
ascolite,bench_virus_bus_busy_pct,100
ascolite,bench_virus_from_ns,69129
ascolite,bench_virus_lane0_msps,12.52
ascolite,bench_virus_lane0_toggle_pct,76.4
ascolite,bench_virus_lane1_msps,12.52
ascolite,bench_virus_lane1_toggle_pct,76.1
ascolite,bench_virus_lane2_msps,12.52
ascolite,bench_virus_lane2_toggle_pct,76.9
ascolite,bench_virus_lane3_msps,12.52
ascolite,bench_virus_lane3_toggle_pct,76.6
ascolite,bench_virus_pass_pct,100
ascolite,bench_virus_to_ns,94129
ascolite,cell_area_um2,1.14915e+06
ascolite,core_area_um2,5.09644e+06
ascolite,die_area_um2,9.11436e+06
ascolite,excepted_endpoints,44043
ascolite,exceptions,40
ascolite,hold_slack_ns,0.136422
ascolite,max_delays_ns,10
ascolite,period_ns,10
ascolite,power_mw,122.742
ascolite,setup_slack_ns,0.744522
ascolite,synth_cells,43671
ascolite,timed_endpoints,103579
ascolite,wire_length_um,4.23352e+06

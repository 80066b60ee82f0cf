name,figure,value
ascolite,bench_merge_latency_cycles,19
ascolite,bench_singles_msps,50
ascolite,bench_virus_bus_busy_pct,100
ascolite,bench_virus_from_ns,68129
ascolite,bench_virus_to_ns,93129
ascolite,cell_area_um2,1.19738e+06
ascolite,core_area_um2,5.30385e+06
ascolite,die_area_um2,9.39422e+06
ascolite,excepted_endpoints,43703
ascolite,exceptions,41
ascolite,hold_slack_ns,0.026844
ascolite,max_delays_ns,10
ascolite,period_ns,10
ascolite,power_mw,165.956
ascolite,setup_slack_ns,0.541654
ascolite,synth_cells,56552
ascolite,timed_endpoints,91299
ascolite,wire_length_um,4.4616e+06

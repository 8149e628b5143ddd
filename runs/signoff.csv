name,figure,value
stage2_checker,bench_cycles,5856
stage2_checker,bench_hit_latency_cycles,8
stage2_checker,bench_lookups_per_kcycle,4000
stage2_checker,bench_reads_per_kcycle,675
stage2_checker,cell_area_um2,17018.9
stage2_checker,core_area_um2,67739.3
stage2_checker,die_area_um2,68900.1
stage2_checker,excepted_endpoints,242
stage2_checker,exceptions,10
stage2_checker,hold_slack_ns,0.004074
stage2_checker,max_delays_ns,0.889
stage2_checker,multicycles,3
stage2_checker,period_ns,0.889
stage2_checker,power_mw,147.417
stage2_checker,setup_slack_ns,0.004529
stage2_checker,synth_cells,85061
stage2_checker,timed_endpoints,109210
stage2_checker,wire_length_um,1.08684e+06
stage2_checker-eco,bench_cycles,5856
stage2_checker-eco,bench_hit_latency_cycles,8
stage2_checker-eco,bench_lookups_per_kcycle,4000
stage2_checker-eco,bench_reads_per_kcycle,675
stage2_checker-eco,cell_area_um2,17156.6
stage2_checker-eco,core_area_um2,67739.3
stage2_checker-eco,die_area_um2,68900.1
stage2_checker-eco,excepted_endpoints,8
stage2_checker-eco,exceptions,6
stage2_checker-eco,hold_slack_ns,0.004347
stage2_checker-eco,max_delays_ns,0.889
stage2_checker-eco,period_ns,0.889
stage2_checker-eco,power_mw,147.802
stage2_checker-eco,setup_slack_ns,0.004482
stage2_checker-eco,synth_cells,84424
stage2_checker-eco,timed_endpoints,109148
stage2_checker-eco,wire_length_um,1.09883e+06

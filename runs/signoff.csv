name,figure,value
stage2_checker,bench_cycles,6110
stage2_checker,bench_hit_latency_cycles,8
stage2_checker,bench_lookups_per_kcycle,4000
stage2_checker,cell_area_um2,17105.1
stage2_checker,core_area_um2,67739.3
stage2_checker,die_area_um2,68900.1
stage2_checker,excepted_endpoints,8
stage2_checker,exceptions,6
stage2_checker,hold_slack_ns,0.004062
stage2_checker,max_delays_ns,0.889
stage2_checker,period_ns,0.889
stage2_checker,power_mw,147.549
stage2_checker,setup_slack_ns,0.005054
stage2_checker,synth_cells,84496
stage2_checker,timed_endpoints,108920
stage2_checker,wire_length_um,1.08417e+06

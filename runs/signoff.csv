name,figure,value
stage2_checker,bench_cycles,6110
stage2_checker,bench_hit_latency_cycles,8
stage2_checker,bench_lookups_per_kcycle,4000
stage2_checker,cell_area_um2,16370
stage2_checker,core_area_um2,63841.6
stage2_checker,die_area_um2,64968.6
stage2_checker,excepted_endpoints,8
stage2_checker,exceptions,6
stage2_checker,hold_slack_ns,-0.001987
stage2_checker,max_delays_ns,0.889
stage2_checker,period_ns,0.889
stage2_checker,power_mw,145.491
stage2_checker,setup_slack_ns,0.002478
stage2_checker,synth_cells,84496
stage2_checker,timed_endpoints,108088
stage2_checker,wire_length_um,1.08099e+06

name,figure,value
gaultheria_src,bench_alloc_per_kcycle,1000
gaultheria_src,bench_cpl_per_kcycle,571
gaultheria_src,bench_cycles,9160
gaultheria_src,bench_vote_to_cpl_cycles,7
gaultheria_src,cell_area_um2,8915.1
gaultheria_src,core_area_um2,22466
gaultheria_src,die_area_um2,23147.2
gaultheria_src,excepted_endpoints,5008
gaultheria_src,exceptions,8
gaultheria_src,hold_slack_ns,0.010248
gaultheria_src,max_delays_ns,13.75
gaultheria_src,period_ns,1.25
gaultheria_src,power_mw,65.2095
gaultheria_src,setup_slack_ns,0.017881
gaultheria_src,synth_cells,57485
gaultheria_src,timed_endpoints,36408
gaultheria_src,wire_length_um,407472
gaultheria_src_b,bench_alloc_per_kcycle,1000
gaultheria_src_b,bench_cpl_per_kcycle,571
gaultheria_src_b,bench_cycles,9160
gaultheria_src_b,bench_vote_to_cpl_cycles,7
gaultheria_src_b,cell_area_um2,8876.14
gaultheria_src_b,core_area_um2,20874.2
gaultheria_src_b,die_area_um2,21524.5
gaultheria_src_b,excepted_endpoints,5008
gaultheria_src_b,exceptions,8
gaultheria_src_b,hold_slack_ns,0.011668
gaultheria_src_b,max_delays_ns,13.75
gaultheria_src_b,period_ns,1.25
gaultheria_src_b,power_mw,65.5218
gaultheria_src_b,setup_slack_ns,0.026934
gaultheria_src_b,synth_cells,57485
gaultheria_src_b,timed_endpoints,36408
gaultheria_src_b,wire_length_um,464063

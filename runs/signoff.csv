name,figure,value
rob_slice,bench_merge_wait_grants,3
rob_slice,bench_release_latency_cycles,10
rob_slice,bench_sector_cycles,64
rob_slice,cell_area_um2,363412
rob_slice,core_area_um2,1.38671e+06
rob_slice,die_area_um2,1.4626e+06
rob_slice,excepted_endpoints,0
rob_slice,exceptions,4
rob_slice,hold_slack_ns,0.035537
rob_slice,period_ns,8.47
rob_slice,power_mw,11.7134
rob_slice,setup_slack_ns,0.832448
rob_slice,synth_cells,17026
rob_slice,timed_endpoints,13750
rob_slice,wire_length_um,1.27176e+06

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
rob_slice_133,bench_merge_wait_grants,3
rob_slice_133,bench_release_latency_cycles,10
rob_slice_133,bench_sector_cycles,64
rob_slice_133,cell_area_um2,381287
rob_slice_133,core_area_um2,1.38671e+06
rob_slice_133,die_area_um2,1.4626e+06
rob_slice_133,excepted_endpoints,0
rob_slice_133,exceptions,4
rob_slice_133,hold_slack_ns,0.05922
rob_slice_133,period_ns,7.5
rob_slice_133,power_mw,10.995
rob_slice_133,setup_slack_ns,0.106234
rob_slice_133,synth_cells,17266
rob_slice_133,timed_endpoints,13750
rob_slice_133,wire_length_um,1.31039e+06
rob_slice_133r,bench_merge_wait_grants,3
rob_slice_133r,bench_release_latency_cycles,10
rob_slice_133r,bench_sector_cycles,64
rob_slice_133r,cell_area_um2,366298
rob_slice_133r,core_area_um2,1.38671e+06
rob_slice_133r,die_area_um2,1.4626e+06
rob_slice_133r,excepted_endpoints,0
rob_slice_133r,exceptions,4
rob_slice_133r,hold_slack_ns,0.113683
rob_slice_133r,period_ns,7.5
rob_slice_133r,power_mw,10.2878
rob_slice_133r,setup_slack_ns,0.045145
rob_slice_133r,synth_cells,16989
rob_slice_133r,timed_endpoints,13362
rob_slice_133r,wire_length_um,1.29021e+06
rob_slice_14,bench_merge_wait_grants,3
rob_slice_14,bench_release_latency_cycles,10
rob_slice_14,bench_sector_cycles,64
rob_slice_14,cell_area_um2,367213
rob_slice_14,core_area_um2,1.38671e+06
rob_slice_14,die_area_um2,1.4626e+06
rob_slice_14,excepted_endpoints,0
rob_slice_14,exceptions,4
rob_slice_14,hold_slack_ns,0.079788
rob_slice_14,period_ns,7.5
rob_slice_14,power_mw,10.296
rob_slice_14,setup_slack_ns,0.120545
rob_slice_14,synth_cells,16927
rob_slice_14,timed_endpoints,13362
rob_slice_14,wire_length_um,1.29061e+06
rob_slice_15,bench_merge_wait_grants,3
rob_slice_15,bench_release_latency_cycles,10
rob_slice_15,bench_sector_cycles,64
rob_slice_15,cell_area_um2,367213
rob_slice_15,core_area_um2,1.38671e+06
rob_slice_15,die_area_um2,1.4626e+06
rob_slice_15,excepted_endpoints,0
rob_slice_15,exceptions,4
rob_slice_15,hold_slack_ns,0.079788
rob_slice_15,period_ns,7.5
rob_slice_15,power_mw,10.296
rob_slice_15,setup_slack_ns,0.120545
rob_slice_15,synth_cells,16927
rob_slice_15,timed_endpoints,13362
rob_slice_15,wire_length_um,1.29061e+06
rob_slice_eco,bench_merge_wait_grants,3
rob_slice_eco,bench_release_latency_cycles,10
rob_slice_eco,bench_sector_cycles,64
rob_slice_eco,cell_area_um2,375296
rob_slice_eco,core_area_um2,1.38671e+06
rob_slice_eco,die_area_um2,1.4626e+06
rob_slice_eco,excepted_endpoints,0
rob_slice_eco,exceptions,4
rob_slice_eco,hold_slack_ns,0.103157
rob_slice_eco,period_ns,8.47
rob_slice_eco,power_mw,11.8772
rob_slice_eco,setup_slack_ns,0.84269
rob_slice_eco,synth_cells,17026
rob_slice_eco,timed_endpoints,13750
rob_slice_eco,wire_length_um,1.289e+06
rob_top,bench_merge_wait_grants,3
rob_top,bench_release_latency_cycles,10
rob_top,bench_sector_cycles,64
rob_top,cell_area_um2,488932
rob_top,core_area_um2,8.00848e+06
rob_top,die_area_um2,8.1174e+06
rob_top,excepted_endpoints,5416
rob_top,exceptions,14
rob_top,hold_slack_ns,0.073288
rob_top,max_delays_ns,8.47
rob_top,period_ns,8.47
rob_top,power_mw,82.3089
rob_top,setup_slack_ns,0.773929
rob_top,synth_cells,18213
rob_top,timed_endpoints,24986
rob_top,wire_length_um,4.13419e+06
rob_top_133,bench_merge_wait_grants,3
rob_top_133,bench_release_latency_cycles,10
rob_top_133,bench_sector_cycles,64
rob_top_133,cell_area_um2,505374
rob_top_133,core_area_um2,8.00848e+06
rob_top_133,die_area_um2,8.1174e+06
rob_top_133,excepted_endpoints,6730
rob_top_133,exceptions,16
rob_top_133,hold_slack_ns,0.028718
rob_top_133,max_delays_ns,7.5
rob_top_133,period_ns,7.5
rob_top_133,power_mw,84.7283
rob_top_133,setup_slack_ns,0.863928
rob_top_133,synth_cells,18549
rob_top_133,timed_endpoints,24984
rob_top_133,wire_length_um,4.13079e+06
rob_top_133r,bench_merge_wait_grants,3
rob_top_133r,bench_release_latency_cycles,10
rob_top_133r,bench_sector_cycles,64
rob_top_133r,cell_area_um2,502377
rob_top_133r,core_area_um2,8.00848e+06
rob_top_133r,die_area_um2,8.1174e+06
rob_top_133r,excepted_endpoints,6734
rob_top_133r,exceptions,16
rob_top_133r,hold_slack_ns,0.054355
rob_top_133r,max_delays_ns,7.5
rob_top_133r,period_ns,7.5
rob_top_133r,power_mw,81.1858
rob_top_133r,setup_slack_ns,0.754924
rob_top_133r,synth_cells,18549
rob_top_133r,timed_endpoints,24986
rob_top_133r,wire_length_um,4.18742e+06
rob_top_14,bench_merge_wait_grants,3
rob_top_14,bench_release_latency_cycles,10
rob_top_14,bench_sector_cycles,64
rob_top_14,cell_area_um2,506909
rob_top_14,core_area_um2,8.00848e+06
rob_top_14,die_area_um2,8.1174e+06
rob_top_14,excepted_endpoints,6756
rob_top_14,exceptions,16
rob_top_14,hold_slack_ns,0.05517
rob_top_14,max_delays_ns,7.5
rob_top_14,period_ns,7.5
rob_top_14,power_mw,81.4327
rob_top_14,setup_slack_ns,0.644267
rob_top_14,synth_cells,18544
rob_top_14,timed_endpoints,25047
rob_top_14,wire_length_um,4.13672e+06
rob_top_15,bench_merge_wait_grants,3
rob_top_15,bench_release_latency_cycles,10
rob_top_15,bench_sector_cycles,64
rob_top_15,cell_area_um2,512541
rob_top_15,core_area_um2,8.00848e+06
rob_top_15,die_area_um2,8.1174e+06
rob_top_15,excepted_endpoints,6756
rob_top_15,exceptions,16
rob_top_15,hold_slack_ns,0.056796
rob_top_15,max_delays_ns,7.5
rob_top_15,period_ns,7.5
rob_top_15,power_mw,81.3469
rob_top_15,setup_slack_ns,0.621613
rob_top_15,synth_cells,18341
rob_top_15,timed_endpoints,25047
rob_top_15,wire_length_um,4.19224e+06
rob_top_clear,bench_merge_wait_grants,3
rob_top_clear,bench_release_latency_cycles,10
rob_top_clear,bench_sector_cycles,64
rob_top_clear,cell_area_um2,509603
rob_top_clear,core_area_um2,8.00848e+06
rob_top_clear,die_area_um2,8.1174e+06
rob_top_clear,excepted_endpoints,6730
rob_top_clear,exceptions,16
rob_top_clear,hold_slack_ns,0.078655
rob_top_clear,max_delays_ns,8.47
rob_top_clear,period_ns,8.47
rob_top_clear,power_mw,84.489
rob_top_clear,setup_slack_ns,0.50103
rob_top_clear,synth_cells,18357
rob_top_clear,timed_endpoints,24984
rob_top_clear,wire_length_um,4.21012e+06
rob_top_eco,bench_merge_wait_grants,3
rob_top_eco,bench_release_latency_cycles,10
rob_top_eco,bench_sector_cycles,64
rob_top_eco,cell_area_um2,506766
rob_top_eco,core_area_um2,8.00848e+06
rob_top_eco,die_area_um2,8.1174e+06
rob_top_eco,excepted_endpoints,5416
rob_top_eco,exceptions,14
rob_top_eco,hold_slack_ns,0.077725
rob_top_eco,max_delays_ns,8.47
rob_top_eco,period_ns,8.47
rob_top_eco,power_mw,84.4729
rob_top_eco,setup_slack_ns,0.50103
rob_top_eco,synth_cells,18213
rob_top_eco,timed_endpoints,24986
rob_top_eco,wire_length_um,4.17689e+06

name,figure,value
winslow_iq,bench_bist_cycles,692
winslow_iq,bench_burst_uops_per_cycle,2.286
winslow_iq,bench_issue_uops_per_cycle,6
winslow_iq,bench_r5_uops_per_cycle,6
winslow_iq,bench_uops_per_cycle,6
winslow_iq,cell_area_um2,6360.28
winslow_iq,core_area_um2,112538
winslow_iq,die_area_um2,114085
winslow_iq,excepted_endpoints,3100
winslow_iq,exceptions,24
winslow_iq,hold_slack_ns,0.00702
winslow_iq,max_delays_ns,1.1111
winslow_iq,period_ns,1.1111
winslow_iq,power_mw,155.846
winslow_iq,setup_slack_ns,0.030165
winslow_iq,synth_cells,31641
winslow_iq,timed_endpoints,56795
winslow_iq,wire_length_um,807031
winslow_iq-eco,bench_bist_cycles,765
winslow_iq-eco,bench_burst_uops_per_cycle,2.286
winslow_iq-eco,bench_issue_uops_per_cycle,6
winslow_iq-eco,bench_r5_uops_per_cycle,6
winslow_iq-eco,bench_uops_per_cycle,6
winslow_iq-eco,cell_area_um2,6363.51
winslow_iq-eco,core_area_um2,112538
winslow_iq-eco,die_area_um2,114085
winslow_iq-eco,excepted_endpoints,3100
winslow_iq-eco,exceptions,24
winslow_iq-eco,hold_slack_ns,0.007021
winslow_iq-eco,max_delays_ns,1.1111
winslow_iq-eco,period_ns,1.1111
winslow_iq-eco,power_mw,155.849
winslow_iq-eco,setup_slack_ns,0.030166
winslow_iq-eco,synth_cells,31714
winslow_iq-eco,timed_endpoints,56795
winslow_iq-eco,wire_length_um,807266
wiq_cluster,bench_bist_cycles,692
wiq_cluster,bench_burst_uops_per_cycle,2.286
wiq_cluster,bench_issue_uops_per_cycle,6
wiq_cluster,bench_r5_uops_per_cycle,6
wiq_cluster,bench_uops_per_cycle,6
wiq_cluster,cell_area_um2,4098.38
wiq_cluster,core_area_um2,7956.51
wiq_cluster,die_area_um2,8352.27
wiq_cluster,excepted_endpoints,0
wiq_cluster,exceptions,10
wiq_cluster,hold_slack_ns,0.00975
wiq_cluster,period_ns,1.1111
wiq_cluster,power_mw,17.1631
wiq_cluster,setup_slack_ns,0.010552
wiq_cluster,synth_cells,24444
wiq_cluster,timed_endpoints,29568
wiq_cluster,wire_length_um,241267

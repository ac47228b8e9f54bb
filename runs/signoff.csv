name,figure,value
winslow_iq,bench_bist_cycles,765
winslow_iq,bench_burst_uops_per_cycle,2.286
winslow_iq,bench_issue_uops_per_cycle,6
winslow_iq,bench_r5_uops_per_cycle,6
winslow_iq,bench_uops_per_cycle,6
winslow_iq,cell_area_um2,5749.64
winslow_iq,core_area_um2,112538
winslow_iq,die_area_um2,114085
winslow_iq,excepted_endpoints,3100
winslow_iq,exceptions,24
winslow_iq,hold_slack_ns,0.009936
winslow_iq,max_delays_ns,1.1111
winslow_iq,period_ns,1.1111
winslow_iq,power_mw,148.564
winslow_iq,setup_slack_ns,0.026457
winslow_iq,synth_cells,29770
winslow_iq,timed_endpoints,56819
winslow_iq,wire_length_um,791834
wiq_cluster,bench_bist_cycles,765
wiq_cluster,bench_burst_uops_per_cycle,2.286
wiq_cluster,bench_issue_uops_per_cycle,6
wiq_cluster,bench_r5_uops_per_cycle,6
wiq_cluster,bench_uops_per_cycle,6
wiq_cluster,cell_area_um2,3885.57
wiq_cluster,core_area_um2,7956.51
wiq_cluster,die_area_um2,8352.27
wiq_cluster,excepted_endpoints,0
wiq_cluster,exceptions,10
wiq_cluster,hold_slack_ns,0.00604
wiq_cluster,period_ns,1.1111
wiq_cluster,power_mw,15.9918
wiq_cluster,setup_slack_ns,0.033361
wiq_cluster,synth_cells,24119
wiq_cluster,timed_endpoints,29592
wiq_cluster,wire_length_um,240878

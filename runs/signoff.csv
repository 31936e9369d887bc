name,figure,value
cfw,bench_commit_wait_idle_accept_max_cycles,101
cfw,bench_commit_wait_idle_accept_min_cycles,81
cfw,bench_commit_wait_stream_accepted,0
cfw,bench_commit_wait_stream_bound_cycles,5000
cfw,bench_commit_wait_stream_refused,18
cfw,bench_commit_wait_stream_release_cycles,26
cfw,bench_commit_wait_workload_accept_max_cycles,96
cfw,bench_commit_wait_workload_accept_min_cycles,85
cfw,bench_commit_wait_workload_busy_reads,0
cfw,bench_commit_wait_workload_free_max_cycles,2
cfw,bench_cycles,2000
cfw,bench_headers_per_cycle,4
cfw,bench_inbound_gbps,512
cfw,bench_outbound_gbps,512
cfw,cell_area_um2,8070.25
cfw,core_area_um2,34721.4
cfw,die_area_um2,36159
cfw,excepted_endpoints,348
cfw,exceptions,16
cfw,hold_slack_ns,0.01061
cfw,max_delays_ns,3.5
cfw,period_ns,1
cfw,power_mw,63.4967
cfw,setup_slack_ns,0.042617
cfw,synth_cells,37690
cfw,timed_endpoints,51756
cfw,wire_length_um,784906
cfw_eco,bench_cycles,2000
cfw_eco,bench_headers_per_cycle,4
cfw_eco,bench_inbound_gbps,512
cfw_eco,bench_outbound_gbps,512
cfw_eco,cell_area_um2,8177.79
cfw_eco,changed_instances_pct,2.02873
cfw_eco,core_area_um2,34721.4
cfw_eco,die_area_um2,36159
cfw_eco,excepted_endpoints,348
cfw_eco,exceptions,16
cfw_eco,hold_slack_ns,0.01128
cfw_eco,max_delays_ns,3.5
cfw_eco,period_ns,1
cfw_eco,power_mw,63.7626
cfw_eco,setup_slack_ns,0.039732
cfw_eco,synth_cells,37924
cfw_eco,timed_endpoints,52092
cfw_eco,wire_length_um,799890
cfw_lp,bench_cycles,2000
cfw_lp,bench_headers_per_cycle,4
cfw_lp,bench_inbound_gbps,512
cfw_lp,bench_outbound_gbps,512
cfw_lp,cell_area_um2,8167.15
cfw_lp,core_area_um2,34721.4
cfw_lp,die_area_um2,36159
cfw_lp,excepted_endpoints,348
cfw_lp,exceptions,16
cfw_lp,hold_slack_ns,0.011277
cfw_lp,max_delays_ns,3.5
cfw_lp,period_ns,1
cfw_lp,power_mw,57.9253
cfw_lp,setup_slack_ns,0.020405
cfw_lp,synth_cells,37467
cfw_lp,timed_endpoints,51102
cfw_lp,wire_length_um,803318
cfw_t256,bench_cycles,2000
cfw_t256,bench_headers_per_cycle,4
cfw_t256,bench_inbound_gbps,512
cfw_t256,bench_outbound_gbps,512
cfw_t256,cell_area_um2,7780.78
cfw_t256,core_area_um2,32070.3
cfw_t256,die_area_um2,33452.5
cfw_t256,excepted_endpoints,352
cfw_t256,exceptions,16
cfw_t256,hold_slack_ns,0.008972
cfw_t256,max_delays_ns,3.5
cfw_t256,period_ns,1
cfw_t256,power_mw,51.149
cfw_t256,setup_slack_ns,0.023111
cfw_t256,synth_cells,35382
cfw_t256,timed_endpoints,49918
cfw_t256,wire_length_um,700059
cfw_t256_fast,bench_cycles,2000
cfw_t256_fast,bench_headers_per_cycle,4
cfw_t256_fast,bench_inbound_gbps,614.65
cfw_t256_fast,bench_outbound_gbps,614.65
cfw_t256_fast,cell_area_um2,7901.94
cfw_t256_fast,core_area_um2,32070.3
cfw_t256_fast,die_area_um2,33452.5
cfw_t256_fast,excepted_endpoints,352
cfw_t256_fast,exceptions,16
cfw_t256_fast,hold_slack_ns,0.013128
cfw_t256_fast,max_delays_ns,4.333
cfw_t256_fast,period_ns,0.833
cfw_t256_fast,power_mw,62.7282
cfw_t256_fast,setup_slack_ns,0.023508
cfw_t256_fast,synth_cells,35197
cfw_t256_fast,timed_endpoints,49996
cfw_t256_fast,wire_length_um,708741
cfw_t256_metal,bench_cycles,2000
cfw_t256_metal,bench_headers_per_cycle,4
cfw_t256_metal,bench_inbound_gbps,512
cfw_t256_metal,bench_outbound_gbps,512
cfw_t256_metal,cell_area_um2,7839.78
cfw_t256_metal,cells_changed_pct,0
cfw_t256_metal,core_area_um2,32070.3
cfw_t256_metal,die_area_um2,33452.5
cfw_t256_metal,excepted_endpoints,352
cfw_t256_metal,exceptions,16
cfw_t256_metal,hold_slack_ns,0.014629
cfw_t256_metal,max_delays_ns,3.5
cfw_t256_metal,period_ns,1
cfw_t256_metal,power_mw,51.2474
cfw_t256_metal,setup_slack_ns,0.018725
cfw_t256_metal,synth_cells,35341
cfw_t256_metal,timed_endpoints,50004
cfw_t256_metal,wire_length_um,708579
cfw_t256_spare,bench_cycles,2000
cfw_t256_spare,bench_headers_per_cycle,4
cfw_t256_spare,bench_inbound_gbps,512
cfw_t256_spare,bench_outbound_gbps,512
cfw_t256_spare,cell_area_um2,7839.78
cfw_t256_spare,core_area_um2,32070.3
cfw_t256_spare,die_area_um2,33452.5
cfw_t256_spare,excepted_endpoints,352
cfw_t256_spare,exceptions,16
cfw_t256_spare,hold_slack_ns,0.014618
cfw_t256_spare,max_delays_ns,3.5
cfw_t256_spare,period_ns,1
cfw_t256_spare,power_mw,51.2469
cfw_t256_spare,setup_slack_ns,0.019923
cfw_t256_spare,synth_cells,35382
cfw_t256_spare,timed_endpoints,50004
cfw_t256_spare,wire_length_um,708317

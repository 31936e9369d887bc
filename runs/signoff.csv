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
cfw,cell_area_um2,8069.69
cfw,core_area_um2,34721.4
cfw,die_area_um2,36159
cfw,excepted_endpoints,352
cfw,exceptions,16
cfw,hold_slack_ns,0.010233
cfw,max_delays_ns,3.5
cfw,period_ns,1
cfw,power_mw,63.6368
cfw,setup_slack_ns,0.044179
cfw,synth_cells,37604
cfw,timed_endpoints,51758
cfw,wire_length_um,795440
cfw_eco,bench_cycles,2000
cfw_eco,bench_headers_per_cycle,4
cfw_eco,bench_inbound_gbps,512
cfw_eco,bench_outbound_gbps,512
cfw_eco,cell_area_um2,8170.09
cfw_eco,changed_instances_pct,2.00922
cfw_eco,core_area_um2,34721.4
cfw_eco,die_area_um2,36159
cfw_eco,excepted_endpoints,352
cfw_eco,exceptions,16
cfw_eco,hold_slack_ns,0.010001
cfw_eco,max_delays_ns,3.5
cfw_eco,period_ns,1
cfw_eco,power_mw,63.9113
cfw_eco,setup_slack_ns,0.042194
cfw_eco,synth_cells,38085
cfw_eco,timed_endpoints,52094
cfw_eco,wire_length_um,809398
cfw_lp,bench_cycles,2000
cfw_lp,bench_headers_per_cycle,4
cfw_lp,bench_inbound_gbps,512
cfw_lp,bench_outbound_gbps,512
cfw_lp,cell_area_um2,8164.1
cfw_lp,core_area_um2,34721.4
cfw_lp,die_area_um2,36159
cfw_lp,excepted_endpoints,352
cfw_lp,exceptions,16
cfw_lp,hold_slack_ns,0.007982
cfw_lp,max_delays_ns,3.5
cfw_lp,period_ns,1
cfw_lp,power_mw,57.6515
cfw_lp,setup_slack_ns,0.029234
cfw_lp,synth_cells,37366
cfw_lp,timed_endpoints,51104
cfw_lp,wire_length_um,796689
cfw_t256,bench_cycles,2000
cfw_t256,bench_headers_per_cycle,4
cfw_t256,bench_inbound_gbps,512
cfw_t256,bench_outbound_gbps,512
cfw_t256,cell_area_um2,7877.14
cfw_t256,core_area_um2,32070.3
cfw_t256,die_area_um2,33452.5
cfw_t256,excepted_endpoints,352
cfw_t256,exceptions,16
cfw_t256,hold_slack_ns,0.009736
cfw_t256,max_delays_ns,3.5
cfw_t256,period_ns,1
cfw_t256,power_mw,51.0939
cfw_t256,setup_slack_ns,0.018023
cfw_t256,synth_cells,35651
cfw_t256,timed_endpoints,49920
cfw_t256,wire_length_um,697197
cfw_t256_fast,bench_cycles,2000
cfw_t256_fast,bench_headers_per_cycle,4
cfw_t256_fast,bench_inbound_gbps,614.65
cfw_t256_fast,bench_outbound_gbps,614.65
cfw_t256_fast,cell_area_um2,7922.68
cfw_t256_fast,core_area_um2,32070.3
cfw_t256_fast,die_area_um2,33452.5
cfw_t256_fast,excepted_endpoints,352
cfw_t256_fast,exceptions,16
cfw_t256_fast,hold_slack_ns,0.014071
cfw_t256_fast,max_delays_ns,4.333
cfw_t256_fast,period_ns,0.833
cfw_t256_fast,power_mw,63.1342
cfw_t256_fast,setup_slack_ns,0.015468
cfw_t256_fast,synth_cells,35268
cfw_t256_fast,timed_endpoints,49998
cfw_t256_fast,wire_length_um,723994
cfw_t256_metal,bench_cycles,2000
cfw_t256_metal,bench_headers_per_cycle,4
cfw_t256_metal,bench_inbound_gbps,512
cfw_t256_metal,bench_outbound_gbps,512
cfw_t256_metal,cell_area_um2,7904.44
cfw_t256_metal,cells_changed_pct,0
cfw_t256_metal,core_area_um2,32070.3
cfw_t256_metal,die_area_um2,33452.5
cfw_t256_metal,excepted_endpoints,352
cfw_t256_metal,exceptions,16
cfw_t256_metal,hold_slack_ns,0.014531
cfw_t256_metal,max_delays_ns,3.5
cfw_t256_metal,period_ns,1
cfw_t256_metal,power_mw,51.2628
cfw_t256_metal,setup_slack_ns,0.030676
cfw_t256_metal,synth_cells,35637
cfw_t256_metal,timed_endpoints,50006
cfw_t256_metal,wire_length_um,701820
cfw_t256_spare,bench_cycles,2000
cfw_t256_spare,bench_headers_per_cycle,4
cfw_t256_spare,bench_inbound_gbps,512
cfw_t256_spare,bench_outbound_gbps,512
cfw_t256_spare,cell_area_um2,7904.44
cfw_t256_spare,core_area_um2,32070.3
cfw_t256_spare,die_area_um2,33452.5
cfw_t256_spare,excepted_endpoints,352
cfw_t256_spare,exceptions,16
cfw_t256_spare,hold_slack_ns,0.014531
cfw_t256_spare,max_delays_ns,3.5
cfw_t256_spare,period_ns,1
cfw_t256_spare,power_mw,51.2626
cfw_t256_spare,setup_slack_ns,0.031299
cfw_t256_spare,synth_cells,35651
cfw_t256_spare,timed_endpoints,50006
cfw_t256_spare,wire_length_um,701518

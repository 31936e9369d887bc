name,figure,value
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

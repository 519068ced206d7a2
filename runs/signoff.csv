name,figure,value
hce,bench_flush_latency_cycles,5
hce,bench_ingress_stall_cycles,0
hce,bench_mrecords_per_s,500
hce,cell_area_um2,15157.3
hce,core_area_um2,50407.1
hce,die_area_um2,52488
hce,die_aspect,2
hce,excepted_endpoints,0
hce,exceptions,1
hce,hold_slack_ns,0.001799
hce,period_ns,1
hce,power_mw,106.145
hce,setup_slack_ns,0.019401
hce,synth_cells,89252
hce,timed_endpoints,106255
hce,wire_length_um,1.08246e+06

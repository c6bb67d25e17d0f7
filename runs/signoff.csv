name,figure,value
tcb,bench_latency_cycles,13
tcb,bench_mdesc_per_s,530.16
tcb,cell_area_um2,2601.19
tcb,core_area_um2,49044.5
tcb,die_area_um2,50019.5
tcb,excepted_endpoints,3093
tcb,exceptions,16
tcb,hold_slack_ns,0.003203
tcb,max_delays_ns,0.943
tcb,period_ns,0.943
tcb,power_mw,135.274
tcb,setup_slack_ns,0.058387
tcb,synth_cells,11980
tcb,timed_endpoints,19484
tcb,wire_length_um,467799

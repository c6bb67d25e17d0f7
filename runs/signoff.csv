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
tcb_1200mhz,bench_latency_cycles,13
tcb_1200mhz,bench_mdesc_per_s,600.17
tcb_1200mhz,cell_area_um2,2561.81
tcb_1200mhz,core_area_um2,49044.5
tcb_1200mhz,die_area_um2,50019.5
tcb_1200mhz,excepted_endpoints,3109
tcb_1200mhz,exceptions,16
tcb_1200mhz,hold_slack_ns,0.005256
tcb_1200mhz,max_delays_ns,0.833
tcb_1200mhz,period_ns,0.833
tcb_1200mhz,power_mw,152.973
tcb_1200mhz,setup_slack_ns,0.024442
tcb_1200mhz,synth_cells,12141
tcb_1200mhz,timed_endpoints,19546
tcb_1200mhz,wire_length_um,501229
tcb_compact,bench_latency_cycles,13
tcb_compact,bench_mdesc_per_s,600.17
tcb_compact,cell_area_um2,2580.15
tcb_compact,core_area_um2,42921.5
tcb_compact,die_area_um2,43834
tcb_compact,excepted_endpoints,3111
tcb_compact,exceptions,16
tcb_compact,hold_slack_ns,0.009241
tcb_compact,max_delays_ns,0.833
tcb_compact,period_ns,0.833
tcb_compact,power_mw,152.614
tcb_compact,setup_slack_ns,0.037189
tcb_compact,synth_cells,12160
tcb_compact,timed_endpoints,19618
tcb_compact,wire_length_um,475797
tcb_drop_red,bench_latency_cycles,13
tcb_drop_red,bench_mdesc_per_s,530.16
tcb_drop_red,cell_area_um2,2604.73
tcb_drop_red,core_area_um2,49044.5
tcb_drop_red,die_area_um2,50019.5
tcb_drop_red,excepted_endpoints,3093
tcb_drop_red,exceptions,16
tcb_drop_red,hold_slack_ns,0.003374
tcb_drop_red,max_delays_ns,0.943
tcb_drop_red,period_ns,0.943
tcb_drop_red,power_mw,135.289
tcb_drop_red,setup_slack_ns,0.05852
tcb_drop_red,synth_cells,12054
tcb_drop_red,timed_endpoints,19508
tcb_drop_red,wire_length_um,469721
tcb_rev2,bench_latency_cycles,13
tcb_rev2,bench_mdesc_per_s,530.16
tcb_rev2,cell_area_um2,2532.84
tcb_rev2,core_area_um2,49044.5
tcb_rev2,die_area_um2,50019.5
tcb_rev2,excepted_endpoints,3105
tcb_rev2,exceptions,16
tcb_rev2,hold_slack_ns,0.005468
tcb_rev2,max_delays_ns,0.943
tcb_rev2,period_ns,0.943
tcb_rev2,power_mw,135.714
tcb_rev2,setup_slack_ns,0.037811
tcb_rev2,synth_cells,12054
tcb_rev2,timed_endpoints,19540
tcb_rev2,wire_length_um,492028
tcb_rev3,bench_latency_cycles,13
tcb_rev3,bench_mdesc_per_s,600.17
tcb_rev3,cell_area_um2,2575.91
tcb_rev3,core_area_um2,49044.5
tcb_rev3,die_area_um2,50019.5
tcb_rev3,excepted_endpoints,3113
tcb_rev3,exceptions,16
tcb_rev3,hold_slack_ns,0.007628
tcb_rev3,max_delays_ns,0.833
tcb_rev3,period_ns,0.833
tcb_rev3,power_mw,152.589
tcb_rev3,setup_slack_ns,0.052192
tcb_rev3,synth_cells,12160
tcb_rev3,timed_endpoints,19588
tcb_rev3,wire_length_um,479208
tcb_rev4,bench_latency_cycles,13
tcb_rev4,bench_mdesc_per_s,600.17
tcb_rev4,cell_area_um2,2580.15
tcb_rev4,core_area_um2,42921.5
tcb_rev4,die_area_um2,43834
tcb_rev4,excepted_endpoints,3120
tcb_rev4,exceptions,16
tcb_rev4,hold_slack_ns,0.009236
tcb_rev4,max_delays_ns,0.833
tcb_rev4,period_ns,0.833
tcb_rev4,power_mw,152.615
tcb_rev4,setup_slack_ns,0.037197
tcb_rev4,synth_cells,12175
tcb_rev4,timed_endpoints,19622
tcb_rev4,wire_length_um,476183
tcb_spare_base,bench_latency_cycles,13
tcb_spare_base,bench_mdesc_per_s,600.17
tcb_spare_base,cell_area_um2,2575.91
tcb_spare_base,core_area_um2,49044.5
tcb_spare_base,die_area_um2,50019.5
tcb_spare_base,excepted_endpoints,3116
tcb_spare_base,exceptions,16
tcb_spare_base,hold_slack_ns,0.007791
tcb_spare_base,max_delays_ns,0.833
tcb_spare_base,period_ns,0.833
tcb_spare_base,power_mw,152.567
tcb_spare_base,setup_slack_ns,0.051958
tcb_spare_base,synth_cells,12141
tcb_spare_base,timed_endpoints,19577
tcb_spare_base,wire_length_um,477981

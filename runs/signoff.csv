name,figure,value
dpc,bench_cycles,12873
dpc,bench_deadlock_cycles,120
dpc,bench_discard_restart_cycles,32
dpc,bench_purge_pass_cycles,256
dpc,bench_rel_rate_pct,100
dpc,bench_req_rate_pct,100
dpc,bench_stalled_discard_entries,8
dpc,bench_ur_drain_cycles,104
dpc,bench_ur_restart_cycles,24
dpc,bench_workload_end_ns,3662
dpc,bench_workload_start_ns,441
dpc,cell_area_um2,10630.9
dpc,core_area_um2,23977.5
dpc,die_area_um2,25362.2
dpc,excepted_endpoints,20424
dpc,exceptions,20
dpc,hold_slack_ns,0.007453
dpc,max_delays_ns,11.111
dpc,period_ns,1.111
dpc,power_mw,67.4183
dpc,setup_slack_ns,0.056699
dpc,synth_cells,69532
dpc,timed_endpoints,43572
dpc,wire_length_um,650229
dpc-base,bench_cycles,13413
dpc-base,bench_deadlock_cycles,123
dpc-base,bench_discard_restart_cycles,32
dpc-base,bench_purge_pass_cycles,256
dpc-base,bench_rel_rate_pct,100
dpc-base,bench_req_rate_pct,100
dpc-base,bench_stalled_discard_entries,8
dpc-base,bench_ur_drain_cycles,104
dpc-base,bench_ur_restart_cycles,24
dpc-base,bench_workload_end_ns,3332
dpc-base,bench_workload_start_ns,412
dpc-base,cell_area_um2,10389.5
dpc-base,core_area_um2,23977.5
dpc-base,die_area_um2,25362.2
dpc-base,excepted_endpoints,20382
dpc-base,exceptions,20
dpc-base,hold_slack_ns,0.007133
dpc-base,max_delays_ns,11
dpc-base,period_ns,1
dpc-base,power_mw,71.6063
dpc-base,setup_slack_ns,0.01169
dpc-base,synth_cells,68539
dpc-base,timed_endpoints,43724
dpc-base,wire_length_um,658750
dpc-eco_trigger,bench_cycles,12873
dpc-eco_trigger,bench_deadlock_cycles,120
dpc-eco_trigger,bench_discard_restart_cycles,32
dpc-eco_trigger,bench_purge_pass_cycles,256
dpc-eco_trigger,bench_rel_rate_pct,100
dpc-eco_trigger,bench_req_rate_pct,100
dpc-eco_trigger,bench_stalled_discard_entries,8
dpc-eco_trigger,bench_ur_drain_cycles,104
dpc-eco_trigger,bench_ur_restart_cycles,24
dpc-eco_trigger,bench_workload_end_ns,3662
dpc-eco_trigger,bench_workload_start_ns,441
dpc-eco_trigger,cell_area_um2,10631.7
dpc-eco_trigger,core_area_um2,23977.5
dpc-eco_trigger,die_area_um2,25362.2
dpc-eco_trigger,excepted_endpoints,20424
dpc-eco_trigger,exceptions,20
dpc-eco_trigger,hold_slack_ns,0.004292
dpc-eco_trigger,max_delays_ns,11.111
dpc-eco_trigger,period_ns,1.111
dpc-eco_trigger,power_mw,67.4314
dpc-eco_trigger,setup_slack_ns,0.049008
dpc-eco_trigger,synth_cells,69438
dpc-eco_trigger,timed_endpoints,43572
dpc-eco_trigger,wire_length_um,656189
dpc-grade,bench_cycles,13413
dpc-grade,bench_deadlock_cycles,123
dpc-grade,bench_discard_restart_cycles,32
dpc-grade,bench_purge_pass_cycles,256
dpc-grade,bench_rel_rate_pct,100
dpc-grade,bench_req_rate_pct,100
dpc-grade,bench_stalled_discard_entries,8
dpc-grade,bench_ur_drain_cycles,104
dpc-grade,bench_ur_restart_cycles,24
dpc-grade,bench_workload_end_ns,3332
dpc-grade,bench_workload_start_ns,412
dpc-grade,cell_area_um2,10149.9
dpc-grade,core_area_um2,23977.5
dpc-grade,die_area_um2,25362.2
dpc-grade,excepted_endpoints,20382
dpc-grade,exceptions,20
dpc-grade,hold_slack_ns,0.005913
dpc-grade,max_delays_ns,11
dpc-grade,period_ns,1
dpc-grade,power_mw,71.6081
dpc-grade,setup_slack_ns,0.012037
dpc-grade,synth_cells,68539
dpc-grade,timed_endpoints,43488
dpc-grade,wire_length_um,655604
dpc-metal,bench_cycles,13493
dpc-metal,bench_deadlock_cycles,123
dpc-metal,bench_discard_restart_cycles,32
dpc-metal,bench_purge_pass_cycles,256
dpc-metal,bench_rel_rate_pct,100
dpc-metal,bench_req_rate_pct,100
dpc-metal,bench_stalled_discard_entries,8
dpc-metal,bench_ur_drain_cycles,104
dpc-metal,bench_ur_restart_cycles,24
dpc-metal,bench_workload_end_ns,3332
dpc-metal,bench_workload_start_ns,412
dpc-metal,cell_area_um2,10389.5
dpc-metal,core_area_um2,23977.5
dpc-metal,die_area_um2,25362.2
dpc-metal,excepted_endpoints,20382
dpc-metal,exceptions,20
dpc-metal,hold_slack_ns,0.007133
dpc-metal,max_delays_ns,11
dpc-metal,period_ns,1
dpc-metal,power_mw,71.6064
dpc-metal,setup_slack_ns,0.01169
dpc-metal,synth_cells,67926
dpc-metal,timed_endpoints,43724
dpc-metal,wire_length_um,658943
dpc-recovery,bench_cycles,12873
dpc-recovery,bench_deadlock_cycles,120
dpc-recovery,bench_discard_restart_cycles,32
dpc-recovery,bench_purge_pass_cycles,256
dpc-recovery,bench_rel_rate_pct,100
dpc-recovery,bench_req_rate_pct,100
dpc-recovery,bench_stalled_discard_entries,8
dpc-recovery,bench_ur_drain_cycles,104
dpc-recovery,bench_ur_restart_cycles,24
dpc-recovery,bench_workload_end_ns,3662
dpc-recovery,bench_workload_start_ns,441
dpc-recovery,cell_area_um2,10151.8
dpc-recovery,core_area_um2,23977.5
dpc-recovery,die_area_um2,25362.2
dpc-recovery,excepted_endpoints,20396
dpc-recovery,exceptions,20
dpc-recovery,hold_slack_ns,0.007577
dpc-recovery,max_delays_ns,11.111
dpc-recovery,period_ns,1.111
dpc-recovery,power_mw,65.8986
dpc-recovery,setup_slack_ns,0.042262
dpc-recovery,synth_cells,69438
dpc-recovery,timed_endpoints,43516
dpc-recovery,wire_length_um,662756
dpc64,bench_cycles,13543
dpc64,bench_deadlock_cycles,172
dpc64,bench_discard_restart_cycles,56
dpc64,bench_purge_pass_cycles,256
dpc64,bench_rel_rate_pct,100
dpc64,bench_req_rate_pct,100
dpc64,bench_stalled_discard_entries,8
dpc64,bench_ur_drain_cycles,128
dpc64,bench_ur_restart_cycles,24
dpc64,bench_workload_end_ns,3332
dpc64,bench_workload_start_ns,412
dpc64,cell_area_um2,12225.8
dpc64,core_area_um2,26815.1
dpc64,die_area_um2,28278.2
dpc64,excepted_endpoints,23236
dpc64,exceptions,20
dpc64,hold_slack_ns,0.006701
dpc64,max_delays_ns,11
dpc64,period_ns,1
dpc64,power_mw,74.9973
dpc64,setup_slack_ns,0.021038
dpc64,synth_cells,81211
dpc64,timed_endpoints,49468
dpc64,wire_length_um,795147

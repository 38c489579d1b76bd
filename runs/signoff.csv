name,figure,value
hoist_sync,bench_lag_groups,32
hoist_sync,bench_sweep_cycles,1052
hoist_sync,bench_sync_update_cycles,95
hoist_sync,cell_area_um2,748538
hoist_sync,core_area_um2,2.98244e+06
hoist_sync,die_area_um2,3.06004e+06
hoist_sync,excepted_endpoints,2616
hoist_sync,exceptions,12
hoist_sync,hold_slack_ns,0.118538
hoist_sync,max_delays_ns,7.5
hoist_sync,period_ns,7.5
hoist_sync,power_mw,32.1789
hoist_sync,setup_slack_ns,0.778403
hoist_sync,sweep_margin_cycles,4
hoist_sync,synth_cells,41231
hoist_sync,timed_endpoints,24710
hoist_sync,wire_length_um,2.47876e+06
hoist_sync-eco,bench_lag_groups,32
hoist_sync-eco,bench_sweep_cycles,1052
hoist_sync-eco,bench_sync_update_cycles,95
hoist_sync-eco,cell_area_um2,749599
hoist_sync-eco,core_area_um2,2.98244e+06
hoist_sync-eco,die_area_um2,3.06004e+06
hoist_sync-eco,excepted_endpoints,2628
hoist_sync-eco,exceptions,12
hoist_sync-eco,hold_slack_ns,0.118538
hoist_sync-eco,max_delays_ns,7.5
hoist_sync-eco,period_ns,7.5
hoist_sync-eco,power_mw,32.2148
hoist_sync-eco,setup_slack_ns,0.771553
hoist_sync-eco,sweep_margin_cycles,4
hoist_sync-eco,synth_cells,41292
hoist_sync-eco,timed_endpoints,24746
hoist_sync-eco,wire_length_um,2.49054e+06
hoist_sync-rel12,bench_lag_groups,32
hoist_sync-rel12,bench_sweep_cycles,1052
hoist_sync-rel12,bench_sync_update_cycles,95
hoist_sync-rel12,cell_area_um2,765461
hoist_sync-rel12,core_area_um2,2.98244e+06
hoist_sync-rel12,die_area_um2,3.06004e+06
hoist_sync-rel12,excepted_endpoints,2628
hoist_sync-rel12,exceptions,12
hoist_sync-rel12,hold_slack_ns,0.104493
hoist_sync-rel12,max_delays_ns,7.5
hoist_sync-rel12,period_ns,7.5
hoist_sync-rel12,power_mw,32.3542
hoist_sync-rel12,setup_slack_ns,0.497447
hoist_sync-rel12,sweep_margin_cycles,4
hoist_sync-rel12,synth_cells,41334
hoist_sync-rel12,timed_endpoints,24746
hoist_sync-rel12,wire_length_um,2.51044e+06
hoist_sync-rel13,bench_lag_groups,32
hoist_sync-rel13,bench_sweep_cycles,1052
hoist_sync-rel13,bench_sync_update_cycles,95
hoist_sync-rel13,cell_area_um2,765461
hoist_sync-rel13,core_area_um2,2.98244e+06
hoist_sync-rel13,die_area_um2,3.06004e+06
hoist_sync-rel13,excepted_endpoints,2628
hoist_sync-rel13,exceptions,12
hoist_sync-rel13,hold_slack_ns,0.104492
hoist_sync-rel13,max_delays_ns,7.5
hoist_sync-rel13,period_ns,7.5
hoist_sync-rel13,power_mw,32.3542
hoist_sync-rel13,setup_slack_ns,0.497447
hoist_sync-rel13,sweep_margin_cycles,4
hoist_sync-rel13,synth_cells,41358
hoist_sync-rel13,timed_endpoints,24746
hoist_sync-rel13,wire_length_um,2.51096e+06
hoist_sync-rel14,bench_lag_groups,32
hoist_sync-rel14,bench_sweep_cycles,1052
hoist_sync-rel14,bench_sync_update_cycles,95
hoist_sync-rel14,cell_area_um2,763011
hoist_sync-rel14,core_area_um2,2.98244e+06
hoist_sync-rel14,die_area_um2,3.06004e+06
hoist_sync-rel14,excepted_endpoints,2628
hoist_sync-rel14,exceptions,12
hoist_sync-rel14,hold_slack_ns,0.128696
hoist_sync-rel14,max_delays_ns,7.5
hoist_sync-rel14,period_ns,7.5
hoist_sync-rel14,power_mw,25.505
hoist_sync-rel14,setup_slack_ns,0.407202
hoist_sync-rel14,sweep_margin_cycles,4
hoist_sync-rel14,synth_cells,39279
hoist_sync-rel14,timed_endpoints,24824
hoist_sync-rel14,wire_length_um,2.49145e+06
hoist_sync-rel15,bench_lag_groups,32
hoist_sync-rel15,bench_sweep_cycles,1053
hoist_sync-rel15,bench_sync_update_cycles,94
hoist_sync-rel15,cell_area_um2,800822
hoist_sync-rel15,core_area_um2,2.98244e+06
hoist_sync-rel15,die_area_um2,3.06004e+06
hoist_sync-rel15,excepted_endpoints,2632
hoist_sync-rel15,exceptions,12
hoist_sync-rel15,hold_slack_ns,0.131259
hoist_sync-rel15,max_delays_ns,6.667
hoist_sync-rel15,period_ns,6.667
hoist_sync-rel15,power_mw,28.1534
hoist_sync-rel15,setup_slack_ns,0.24622
hoist_sync-rel15,sweep_margin_cycles,3
hoist_sync-rel15,synth_cells,39854
hoist_sync-rel15,timed_endpoints,25952
hoist_sync-rel15,wire_length_um,2.53955e+06
hoist_sync-rel16,bench_lag_groups,32
hoist_sync-rel16,bench_sweep_cycles,1053
hoist_sync-rel16,bench_sync_update_cycles,94
hoist_sync-rel16,cell_area_um2,795036
hoist_sync-rel16,core_area_um2,2.98244e+06
hoist_sync-rel16,die_area_um2,3.06004e+06
hoist_sync-rel16,excepted_endpoints,2604
hoist_sync-rel16,exceptions,12
hoist_sync-rel16,hold_slack_ns,0.117365
hoist_sync-rel16,max_delays_ns,6.667
hoist_sync-rel16,period_ns,6.667
hoist_sync-rel16,power_mw,28.0663
hoist_sync-rel16,setup_slack_ns,0.271151
hoist_sync-rel16,sweep_margin_cycles,3
hoist_sync-rel16,synth_cells,39327
hoist_sync-rel16,timed_endpoints,25934
hoist_sync-rel16,wire_length_um,2.5264e+06
hoist_sync-rel17,bench_lag_groups,32
hoist_sync-rel17,bench_sweep_cycles,1053
hoist_sync-rel17,bench_sync_update_cycles,94
hoist_sync-rel17,cell_area_um2,786773
hoist_sync-rel17,core_area_um2,2.98244e+06
hoist_sync-rel17,die_area_um2,3.06004e+06
hoist_sync-rel17,excepted_endpoints,2536
hoist_sync-rel17,exceptions,12
hoist_sync-rel17,hold_slack_ns,0.115689
hoist_sync-rel17,max_delays_ns,6.667
hoist_sync-rel17,period_ns,6.667
hoist_sync-rel17,power_mw,27.8188
hoist_sync-rel17,setup_slack_ns,0.450178
hoist_sync-rel17,sweep_margin_cycles,3
hoist_sync-rel17,synth_cells,39368
hoist_sync-rel17,timed_endpoints,25858
hoist_sync-rel17,wire_length_um,2.53134e+06

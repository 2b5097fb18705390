name,figure,value
mullan_rxe,bench_cycles,16254
mullan_rxe,bench_cycles_per_block,4.16
mullan_rxe,bench_idle_end_ns,4814.6
mullan_rxe,bench_idle_start_ns,934.595
mullan_rxe,bench_quarter_end_ns,6285.11
mullan_rxe,bench_quarter_start_ns,460.75
mullan_rxe,bench_small_cycles_per_block,4.211
mullan_rxe,bench_workload_end_ns,15632.5
mullan_rxe,bench_workload_start_ns,601.4
mullan_rxe,cell_area_um2,11968.9
mullan_rxe,cell_power_mw,21.7763
mullan_rxe,core_area_um2,39701.9
mullan_rxe,die_area_um2,39701.9
mullan_rxe,excepted_endpoints,16
mullan_rxe,exceptions,5
mullan_rxe,hold_slack_ns,0.008238
mullan_rxe,max_delays_ns,0.3
mullan_rxe,period_ns,0.969697
mullan_rxe,power_mw,45.9979
mullan_rxe,setup_slack_ns,0.008053
mullan_rxe,synth_cells,68448
mullan_rxe,timed_endpoints,75100
mullan_rxe,wire_length_um,705638

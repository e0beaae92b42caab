name,figure,value
mob_bank,bench_cycles,1934
mob_bank,bench_invalidations_per_kcycle,1000
mob_bank,bench_records_per_kcycle,3000
mob_bank,bench_retirements_per_kcycle,4000
mob_bank,bench_workload_end_ns,1430
mob_bank,bench_workload_start_ns,318
mob_bank,cell_area_um2,2620.54
mob_bank,core_area_um2,5496.37
mob_bank,die_area_um2,5704.43
mob_bank,excepted_endpoints,0
mob_bank,exceptions,1
mob_bank,hold_slack_ns,0.010575
mob_bank,period_ns,1.111
mob_bank,power_mw,16.7166
mob_bank,setup_slack_ns,0.008621
mob_bank,synth_cells,21064
mob_bank,timed_endpoints,7210
mob_bank,wire_length_um,125055
mob_bank_w4,bench_cycles,1934
mob_bank_w4,bench_invalidations_per_kcycle,1000
mob_bank_w4,bench_records_per_kcycle,3000
mob_bank_w4,bench_retirements_per_kcycle,4000
mob_bank_w4,bench_workload_end_ns,1430
mob_bank_w4,bench_workload_start_ns,318
mob_bank_w4,cell_area_um2,3484.97
mob_bank_w4,core_area_um2,7179.48
mob_bank_w4,die_area_um2,7415.97
mob_bank_w4,excepted_endpoints,0
mob_bank_w4,exceptions,1
mob_bank_w4,hold_slack_ns,0.013779
mob_bank_w4,period_ns,1.111
mob_bank_w4,power_mw,22.0106
mob_bank_w4,setup_slack_ns,0.008461
mob_bank_w4,synth_cells,27733
mob_bank_w4,timed_endpoints,9094
mob_bank_w4,wire_length_um,178145
sendai_mob,bench_cycles,1934
sendai_mob,bench_invalidations_per_kcycle,1000
sendai_mob,bench_records_per_kcycle,3000
sendai_mob,bench_retirements_per_kcycle,4000
sendai_mob,bench_workload_end_ns,1430
sendai_mob,bench_workload_start_ns,318
sendai_mob,cell_area_um2,1771.13
sendai_mob,core_area_um2,76276.4
sendai_mob,die_area_um2,77618
sendai_mob,excepted_endpoints,152
sendai_mob,exceptions,13
sendai_mob,hold_slack_ns,0.010201
sendai_mob,max_delays_ns,11.111
sendai_mob,period_ns,1.111
sendai_mob,power_mw,142.482
sendai_mob,setup_slack_ns,0.024962
sendai_mob,synth_cells,11604
sendai_mob,timed_endpoints,9825
sendai_mob,wire_length_um,325357
sendai_mob_eco1,bench_cycles,1997
sendai_mob_eco1,bench_invalidations_per_kcycle,1000
sendai_mob_eco1,bench_records_per_kcycle,3000
sendai_mob_eco1,bench_retirements_per_kcycle,4000
sendai_mob_eco1,bench_workload_end_ns,1430
sendai_mob_eco1,bench_workload_start_ns,318
sendai_mob_eco1,cell_area_um2,1811.74
sendai_mob_eco1,core_area_um2,76276.4
sendai_mob_eco1,die_area_um2,77618
sendai_mob_eco1,excepted_endpoints,156
sendai_mob_eco1,exceptions,13
sendai_mob_eco1,hold_slack_ns,0.007012
sendai_mob_eco1,max_delays_ns,11.111
sendai_mob_eco1,period_ns,1.111
sendai_mob_eco1,power_mw,142.561
sendai_mob_eco1,setup_slack_ns,0.023445
sendai_mob_eco1,synth_cells,11904
sendai_mob_eco1,timed_endpoints,9985
sendai_mob_eco1,wire_length_um,335354
sendai_mob_w4,bench_cycles,1934
sendai_mob_w4,bench_invalidations_per_kcycle,1000
sendai_mob_w4,bench_records_per_kcycle,3000
sendai_mob_w4,bench_retirements_per_kcycle,4000
sendai_mob_w4,bench_workload_end_ns,1430
sendai_mob_w4,bench_workload_start_ns,318
sendai_mob_w4,cell_area_um2,1817.88
sendai_mob_w4,core_area_um2,95729.5
sendai_mob_w4,die_area_um2,97240.5
sendai_mob_w4,excepted_endpoints,152
sendai_mob_w4,exceptions,13
sendai_mob_w4,hold_slack_ns,0.007243
sendai_mob_w4,max_delays_ns,11.111
sendai_mob_w4,period_ns,1.111
sendai_mob_w4,power_mw,185.117
sendai_mob_w4,setup_slack_ns,0.027694
sendai_mob_w4,synth_cells,11867
sendai_mob_w4,timed_endpoints,9827
sendai_mob_w4,wire_length_um,353334

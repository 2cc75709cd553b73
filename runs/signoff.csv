name,figure,value
coney_ptm,bench_bank_lookups_per_cycle,1
coney_ptm,bench_bank_miss_lookups_per_cycle,0.5
coney_ptm,bench_ingress_lookups_per_cycle,2
coney_ptm,bench_ingress_to_lane_cycles,9
coney_ptm,bench_retire_walk_cycles,2061
coney_ptm,bench_retire_walk_saturated_dirty16_cycles,2059
coney_ptm,bench_retire_walk_saturated_dirty16_total_cycles,9709
coney_ptm,bench_retire_walk_saturated_dirty1_cycles,2057
coney_ptm,bench_retire_walk_saturated_dirty1_total_cycles,2057
coney_ptm,bench_retire_walk_saturated_dirty2_cycles,2061
coney_ptm,bench_retire_walk_saturated_dirty2_total_cycles,2573
coney_ptm,bench_retire_walk_saturated_dirty3_cycles,2060
coney_ptm,bench_retire_walk_saturated_dirty3_total_cycles,3084
coney_ptm,bench_retire_walk_saturated_dirty4_cycles,2059
coney_ptm,bench_retire_walk_saturated_dirty4_total_cycles,3595
coney_ptm,bench_retire_walk_saturated_dirty8_cycles,2061
coney_ptm,bench_retire_walk_saturated_dirty8_total_cycles,5645
coney_ptm,bench_retire_walk_total_cycles,2573
coney_ptm,bench_retire_walk_uniform_cycles,900
coney_ptm,bench_retire_walk_uniform_total_cycles,954
coney_ptm,cell_area_um2,4677.83
coney_ptm,core_area_um2,177699
coney_ptm,die_area_um2,178029
coney_ptm,excepted_endpoints,76
coney_ptm,exceptions,13
coney_ptm,hold_slack_ns,0.007442
coney_ptm,max_delays_ns,1.176
coney_ptm,period_ns,20
coney_ptm,power_mw,301.724
coney_ptm,setup_slack_ns,0.044142
coney_ptm,synth_cells,19539
coney_ptm,timed_endpoints,27634
coney_ptm,wire_length_um,667451
ptm_bank,bench_bank_lookups_per_cycle,1
ptm_bank,bench_bank_miss_lookups_per_cycle,0.5
ptm_bank,bench_ingress_lookups_per_cycle,2
ptm_bank,bench_ingress_to_lane_cycles,9
ptm_bank,bench_retire_walk_cycles,2061
ptm_bank,bench_retire_walk_saturated_dirty16_cycles,2059
ptm_bank,bench_retire_walk_saturated_dirty16_total_cycles,9709
ptm_bank,bench_retire_walk_saturated_dirty1_cycles,2057
ptm_bank,bench_retire_walk_saturated_dirty1_total_cycles,2057
ptm_bank,bench_retire_walk_saturated_dirty2_cycles,2061
ptm_bank,bench_retire_walk_saturated_dirty2_total_cycles,2573
ptm_bank,bench_retire_walk_saturated_dirty3_cycles,2060
ptm_bank,bench_retire_walk_saturated_dirty3_total_cycles,3084
ptm_bank,bench_retire_walk_saturated_dirty4_cycles,2059
ptm_bank,bench_retire_walk_saturated_dirty4_total_cycles,3595
ptm_bank,bench_retire_walk_saturated_dirty8_cycles,2061
ptm_bank,bench_retire_walk_saturated_dirty8_total_cycles,5645
ptm_bank,bench_retire_walk_total_cycles,2573
ptm_bank,bench_retire_walk_uniform_cycles,900
ptm_bank,bench_retire_walk_uniform_total_cycles,954
ptm_bank,cell_area_um2,3361.96
ptm_bank,core_area_um2,17524.7
ptm_bank,die_area_um2,17813.1
ptm_bank,excepted_endpoints,8
ptm_bank,exceptions,8
ptm_bank,hold_slack_ns,0.010787
ptm_bank,max_delays_ns,0.4
ptm_bank,period_ns,1.176
ptm_bank,power_mw,36.241
ptm_bank,setup_slack_ns,0.081887
ptm_bank,synth_cells,17705
ptm_bank,timed_endpoints,19690
ptm_bank,wire_length_um,206497

name,figure,value
coney_ptm,bench_bank_lookups_per_cycle,1
coney_ptm,bench_bank_miss_lookups_per_cycle,0.5
coney_ptm,bench_ingress_lookups_per_cycle,2
coney_ptm,bench_ingress_to_lane_cycles,9
coney_ptm,bench_retire_walk_cycles,966
coney_ptm,bench_retire_walk_total_cycles,1006
coney_ptm,cell_area_um2,4650.12
coney_ptm,core_area_um2,177699
coney_ptm,die_area_um2,177699
coney_ptm,excepted_endpoints,76
coney_ptm,exceptions,13
coney_ptm,hold_slack_ns,0.006247
coney_ptm,max_delays_ns,1.176
coney_ptm,period_ns,20
coney_ptm,power_mw,293.765
coney_ptm,setup_slack_ns,0.070375
coney_ptm,synth_cells,19294
coney_ptm,timed_endpoints,27610
coney_ptm,wire_length_um,610813
ptm_bank,bench_bank_lookups_per_cycle,1
ptm_bank,bench_bank_miss_lookups_per_cycle,0.5
ptm_bank,bench_ingress_lookups_per_cycle,2
ptm_bank,bench_ingress_to_lane_cycles,9
ptm_bank,bench_retire_walk_cycles,966
ptm_bank,bench_retire_walk_total_cycles,1006
ptm_bank,cell_area_um2,3409.3
ptm_bank,core_area_um2,17524.7
ptm_bank,die_area_um2,17813.1
ptm_bank,excepted_endpoints,8
ptm_bank,exceptions,8
ptm_bank,hold_slack_ns,0.011269
ptm_bank,max_delays_ns,0.4
ptm_bank,period_ns,1.176
ptm_bank,power_mw,35.27
ptm_bank,setup_slack_ns,0.071561
ptm_bank,synth_cells,17507
ptm_bank,timed_endpoints,19130
ptm_bank,wire_length_um,221296

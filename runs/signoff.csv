name,figure,value
dory_ecmp,bench_lookups_per_cycle,3.974
dory_ecmp,bench_rewrite_latency_cycles,4
dory_ecmp,bench_uncontended_latency_cycles,15
dory_ecmp,cell_area_um2,14476.1
dory_ecmp,core_area_um2,215467
dory_ecmp,die_area_um2,221838
dory_ecmp,excepted_endpoints,1240
dory_ecmp,exceptions,14
dory_ecmp,hold_slack_ns,0.003577
dory_ecmp,max_delays_ns,0.709
dory_ecmp,period_ns,0.709
dory_ecmp,power_mw,767.609
dory_ecmp,setup_slack_ns,0.014408
dory_ecmp,synth_cells,59583
dory_ecmp,timed_endpoints,83013
dory_ecmp,wire_length_um,1.28056e+06
dory_ecmp_eco,bench_lookups_per_cycle,3.974
dory_ecmp_eco,bench_rewrite_latency_cycles,4
dory_ecmp_eco,bench_uncontended_latency_cycles,15
dory_ecmp_eco,cell_area_um2,14502.1
dory_ecmp_eco,core_area_um2,215467
dory_ecmp_eco,die_area_um2,221838
dory_ecmp_eco,excepted_endpoints,1240
dory_ecmp_eco,exceptions,14
dory_ecmp_eco,hold_slack_ns,0.003773
dory_ecmp_eco,max_delays_ns,0.709
dory_ecmp_eco,period_ns,0.709
dory_ecmp_eco,power_mw,767.647
dory_ecmp_eco,setup_slack_ns,0.014447
dory_ecmp_eco,synth_cells,59583
dory_ecmp_eco,timed_endpoints,83013
dory_ecmp_eco,wire_length_um,1.28049e+06
ecmp_bank,bench_lookups_per_cycle,3.974
ecmp_bank,bench_rewrite_latency_cycles,4
ecmp_bank,bench_uncontended_latency_cycles,15
ecmp_bank,cell_area_um2,3391.88
ecmp_bank,core_area_um2,15234.6
ecmp_bank,die_area_um2,16982.8
ecmp_bank,excepted_endpoints,0
ecmp_bank,exceptions,1
ecmp_bank,hold_slack_ns,0.014781
ecmp_bank,period_ns,0.709
ecmp_bank,power_mw,92.1201
ecmp_bank,setup_slack_ns,0.011044
ecmp_bank,synth_cells,19242
ecmp_bank,timed_endpoints,11543
ecmp_bank,wire_length_um,287690

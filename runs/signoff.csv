name,figure,value
ecmp_bank,bench_lookups_per_cycle,3.974
ecmp_bank,bench_rewrite_latency_cycles,4
ecmp_bank,bench_uncontended_latency_cycles,15
ecmp_bank,cell_area_um2,3360.75
ecmp_bank,core_area_um2,15234.6
ecmp_bank,die_area_um2,16982.8
ecmp_bank,excepted_endpoints,0
ecmp_bank,exceptions,1
ecmp_bank,hold_slack_ns,0.010666
ecmp_bank,period_ns,0.709
ecmp_bank,power_mw,139.78
ecmp_bank,setup_slack_ns,0.002625
ecmp_bank,synth_cells,19242
ecmp_bank,timed_endpoints,11543
ecmp_bank,wire_length_um,283866

name,figure,value
rename,bench_cycles,594
rename,bench_decode_latency_cycles,6
rename,bench_flush_latency_cycles,8
rename,bench_uops_per_cycle,10
rename,cell_area_um2,7997.09
rename,core_area_um2,33699
rename,die_area_um2,35303.8
rename,excepted_endpoints,0
rename,exceptions,1
rename,hold_slack_ns,0.005115
rename,period_ns,1.25
rename,power_mw,126.663
rename,setup_slack_ns,0.004876
rename,synth_cells,53733
rename,timed_endpoints,33966
rename,wire_length_um,941381
rename_eco,bench_cycles,594
rename_eco,bench_decode_latency_cycles,6
rename_eco,bench_flush_latency_cycles,8
rename_eco,bench_uops_per_cycle,10
rename_eco,cell_area_um2,7999.27
rename_eco,core_area_um2,33699
rename_eco,die_area_um2,35303.8
rename_eco,excepted_endpoints,0
rename_eco,exceptions,1
rename_eco,hold_slack_ns,0.005107
rename_eco,period_ns,1.25
rename_eco,power_mw,126.678
rename_eco,setup_slack_ns,0.004966
rename_eco,synth_cells,53675
rename_eco,timed_endpoints,33966
rename_eco,wire_length_um,941887

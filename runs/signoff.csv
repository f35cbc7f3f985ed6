name,figure,value
corinna_prd,bench_symbol_cycles,10206
corinna_prd,cell_area_um2,8212.72
corinna_prd,core_area_um2,165236
corinna_prd,die_area_um2,165331
corinna_prd,excepted_endpoints,2264
corinna_prd,exceptions,10
corinna_prd,hold_slack_ns,0.002931
corinna_prd,max_delays_ns,0.74
corinna_prd,period_ns,0.7407
corinna_prd,power_mw,421.928
corinna_prd,setup_slack_ns,0.044842
corinna_prd,synth_cells,33443
corinna_prd,timed_endpoints,64904
corinna_prd,wire_length_um,665757
corinna_prd_eco,bench_symbol_cycles,10206
corinna_prd_eco,cell_area_um2,8097.75
corinna_prd_eco,core_area_um2,165236
corinna_prd_eco,die_area_um2,165331
corinna_prd_eco,excepted_endpoints,2264
corinna_prd_eco,exceptions,10
corinna_prd_eco,hold_slack_ns,0.00277
corinna_prd_eco,max_delays_ns,0.74
corinna_prd_eco,period_ns,0.7407
corinna_prd_eco,power_mw,422.473
corinna_prd_eco,setup_slack_ns,0.060896
corinna_prd_eco,synth_cells,33005
corinna_prd_eco,timed_endpoints,64832
corinna_prd_eco,wire_length_um,676873
corinna_prd_metal,bench_symbol_cycles,10206
corinna_prd_metal,cell_area_um2,8226.05
corinna_prd_metal,core_area_um2,165236
corinna_prd_metal,die_area_um2,165331
corinna_prd_metal,excepted_endpoints,2264
corinna_prd_metal,exceptions,10
corinna_prd_metal,hold_slack_ns,0.000754
corinna_prd_metal,max_delays_ns,0.74
corinna_prd_metal,period_ns,0.7407
corinna_prd_metal,power_mw,422.608
corinna_prd_metal,setup_slack_ns,0.065874
corinna_prd_metal,synth_cells,33307
corinna_prd_metal,timed_endpoints,64844
corinna_prd_metal,wire_length_um,674470
prd_corr,cell_area_um2,10772.3
prd_corr,core_area_um2,34502.1
prd_corr,die_area_um2,34516.8
prd_corr,excepted_endpoints,0
prd_corr,exceptions,2
prd_corr,hold_slack_ns,0.001597
prd_corr,period_ns,0.7407
prd_corr,power_mw,96.5816
prd_corr,setup_slack_ns,0.02047
prd_corr,synth_cells,67393
prd_corr,timed_endpoints,46532
prd_corr,wire_length_um,437709

name,figure,value
prd_corr,cell_area_um2,11078.9
prd_corr,core_area_um2,34502.1
prd_corr,die_area_um2,34516.8
prd_corr,excepted_endpoints,0
prd_corr,exceptions,2
prd_corr,hold_slack_ns,0.007978
prd_corr,period_ns,0.7407
prd_corr,power_mw,96.9261
prd_corr,setup_slack_ns,0.02855
prd_corr,synth_cells,66870
prd_corr,timed_endpoints,46464
prd_corr,wire_length_um,437233

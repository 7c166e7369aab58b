name,figure,value
ncm,bench_occasion_cycles,38606
ncm,cell_area_um2,2.40779e+06
ncm,core_area_um2,4.89507e+06
ncm,die_area_um2,5.02297e+06
ncm,excepted_endpoints,3180
ncm,exceptions,6
ncm,hold_slack_ns,0.069366
ncm,max_delays_ns,113.02
ncm,period_ns,6.51
ncm,power_mw,216.27
ncm,setup_slack_ns,0.386514
ncm,synth_cells,140592
ncm,timed_endpoints,73710
ncm,wire_length_um,6.72189e+06
ncm_sinr,bench_occasion_cycles,38606
ncm_sinr,cell_area_um2,2.48148e+06
ncm_sinr,core_area_um2,4.89507e+06
ncm_sinr,die_area_um2,5.02297e+06
ncm_sinr,excepted_endpoints,3196
ncm_sinr,exceptions,6
ncm_sinr,hold_slack_ns,0.052441
ncm_sinr,max_delays_ns,113.02
ncm_sinr,period_ns,6.51
ncm_sinr,power_mw,211.471
ncm_sinr,setup_slack_ns,0.398013
ncm_sinr,sinr_change_cells,3712
ncm_sinr,synth_cells,144304
ncm_sinr,timed_endpoints,75194
ncm_sinr,wire_length_um,6.94719e+06
ncm_sinr_lp,bench_occasion_cycles,38606
ncm_sinr_lp,cell_area_um2,2.50359e+06
ncm_sinr_lp,core_area_um2,4.89507e+06
ncm_sinr_lp,die_area_um2,5.02297e+06
ncm_sinr_lp,excepted_endpoints,3322
ncm_sinr_lp,exceptions,6
ncm_sinr_lp,hold_slack_ns,0.093165
ncm_sinr_lp,max_delays_ns,113.02
ncm_sinr_lp,period_ns,6.51
ncm_sinr_lp,power_mw,172.011
ncm_sinr_lp,setup_slack_ns,0.177575
ncm_sinr_lp,synth_cells,145842
ncm_sinr_lp,timed_endpoints,75418
ncm_sinr_lp,wire_length_um,6.93066e+06
ncm_sinr_m1,bench_occasion_cycles,38606
ncm_sinr_m1,cell_area_um2,2.48148e+06
ncm_sinr_m1,core_area_um2,4.89507e+06
ncm_sinr_m1,die_area_um2,5.02297e+06
ncm_sinr_m1,excepted_endpoints,3196
ncm_sinr_m1,exceptions,6
ncm_sinr_m1,hold_slack_ns,0.052441
ncm_sinr_m1,max_delays_ns,113.02
ncm_sinr_m1,period_ns,6.51
ncm_sinr_m1,power_mw,211.472
ncm_sinr_m1,setup_slack_ns,0.398013
ncm_sinr_m1,synth_cells,144325
ncm_sinr_m1,timed_endpoints,75194
ncm_sinr_m1,wire_length_um,6.94873e+06

name,figure,value
ncm,bench_occasion_cycles,38606
ncm,cell_area_um2,2.44244e+06
ncm,core_area_um2,4.89507e+06
ncm,die_area_um2,5.02297e+06
ncm,excepted_endpoints,3272
ncm,exceptions,6
ncm,hold_slack_ns,0.03159
ncm,max_delays_ns,113.02
ncm,period_ns,6.51
ncm,power_mw,211.733
ncm,setup_slack_ns,0.365364
ncm,synth_cells,143100
ncm,timed_endpoints,74603
ncm,wire_length_um,6.91758e+06
ncm_sinr,bench_occasion_cycles,38606
ncm_sinr,cell_area_um2,2.51637e+06
ncm_sinr,core_area_um2,4.89507e+06
ncm_sinr,die_area_um2,5.02297e+06
ncm_sinr,excepted_endpoints,3288
ncm_sinr,exceptions,6
ncm_sinr,hold_slack_ns,0.057297
ncm_sinr,max_delays_ns,113.02
ncm_sinr,period_ns,6.51
ncm_sinr,power_mw,214.648
ncm_sinr,setup_slack_ns,0.466827
ncm_sinr,sinr_change_cells,3921
ncm_sinr,synth_cells,147021
ncm_sinr,timed_endpoints,76087
ncm_sinr,wire_length_um,7.08629e+06
ncm_sinr_184,bench_occasion_cycles,39209
ncm_sinr_184,cell_area_um2,2.64299e+06
ncm_sinr_184,core_area_um2,4.89507e+06
ncm_sinr_184,die_area_um2,5.02297e+06
ncm_sinr_184,excepted_endpoints,3878
ncm_sinr_184,exceptions,6
ncm_sinr_184,hold_slack_ns,0.092109
ncm_sinr_184,max_delays_ns,110.85
ncm_sinr_184,period_ns,5.425
ncm_sinr_184,power_mw,199.555
ncm_sinr_184,setup_slack_ns,0.067028
ncm_sinr_184,synth_cells,147832
ncm_sinr_184,timed_endpoints,79915
ncm_sinr_184,wire_length_um,7.1722e+06
ncm_sinr_lp,bench_occasion_cycles,38606
ncm_sinr_lp,cell_area_um2,2.55499e+06
ncm_sinr_lp,core_area_um2,4.89507e+06
ncm_sinr_lp,die_area_um2,5.02297e+06
ncm_sinr_lp,excepted_endpoints,3416
ncm_sinr_lp,exceptions,6
ncm_sinr_lp,hold_slack_ns,0.103363
ncm_sinr_lp,max_delays_ns,113.02
ncm_sinr_lp,period_ns,6.51
ncm_sinr_lp,power_mw,177.619
ncm_sinr_lp,setup_slack_ns,0.34441
ncm_sinr_lp,synth_cells,148184
ncm_sinr_lp,timed_endpoints,76311
ncm_sinr_lp,wire_length_um,7.01069e+06
ncm_sinr_m1,bench_occasion_cycles,38606
ncm_sinr_m1,cell_area_um2,2.51637e+06
ncm_sinr_m1,core_area_um2,4.89507e+06
ncm_sinr_m1,die_area_um2,5.02297e+06
ncm_sinr_m1,excepted_endpoints,3288
ncm_sinr_m1,exceptions,6
ncm_sinr_m1,hold_slack_ns,0.057297
ncm_sinr_m1,max_delays_ns,113.02
ncm_sinr_m1,period_ns,6.51
ncm_sinr_m1,power_mw,214.649
ncm_sinr_m1,setup_slack_ns,0.466827
ncm_sinr_m1,synth_cells,147042
ncm_sinr_m1,timed_endpoints,76087
ncm_sinr_m1,wire_length_um,7.08785e+06

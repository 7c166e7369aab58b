name,figure,value
ncm,bench_occasion_cycles,38606
ncm,cell_area_um2,2.41406e+06
ncm,core_area_um2,4.89507e+06
ncm,die_area_um2,5.02297e+06
ncm,excepted_endpoints,3180
ncm,exceptions,6
ncm,hold_slack_ns,0.066523
ncm,max_delays_ns,113.02
ncm,period_ns,6.51
ncm,power_mw,230.066
ncm,setup_slack_ns,0.357985
ncm,synth_cells,140633
ncm,timed_endpoints,73710
ncm,wire_length_um,6.86725e+06

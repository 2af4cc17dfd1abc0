name,figure,value
leech_dsc,bench_cycles,15850
leech_dsc,bench_pixels_per_kcycle,3000
leech_dsc,cell_area_um2,16079.9
leech_dsc,core_area_um2,52359.7
leech_dsc,die_area_um2,54410.2
leech_dsc,excepted_endpoints,610
leech_dsc,exceptions,18
leech_dsc,hold_slack_ns,0.011355
leech_dsc,max_delays_ns,3.75
leech_dsc,period_ns,1.25
leech_dsc,power_mw,86.5481
leech_dsc,setup_slack_ns,0.061931
leech_dsc,synth_cells,94958
leech_dsc,timed_endpoints,60811
leech_dsc,wire_length_um,1.11905e+06
leech_dsc_8k120,bench_cycles,8179
leech_dsc_8k120,bench_pixels_per_kcycle,6000
leech_dsc_8k120,cell_area_um2,31180.6
leech_dsc_8k120,core_area_um2,83876.3
leech_dsc_8k120,die_area_um2,86466.6
leech_dsc_8k120,excepted_endpoints,610
leech_dsc_8k120,exceptions,18
leech_dsc_8k120,hold_slack_ns,0.010805
leech_dsc_8k120,max_delays_ns,3.75
leech_dsc_8k120,period_ns,1.25
leech_dsc_8k120,power_mw,118.305
leech_dsc_8k120,setup_slack_ns,0.026755
leech_dsc_8k120,synth_cells,180711
leech_dsc_8k120,timed_endpoints,103975
leech_dsc_8k120,wire_length_um,1.96823e+06
leech_dsc_eco,bench_cycles,15850
leech_dsc_eco,bench_pixels_per_kcycle,3000
leech_dsc_eco,cell_area_um2,16288.6
leech_dsc_eco,core_area_um2,52359.7
leech_dsc_eco,die_area_um2,54410.2
leech_dsc_eco,excepted_endpoints,610
leech_dsc_eco,exceptions,18
leech_dsc_eco,hold_slack_ns,0.011067
leech_dsc_eco,max_delays_ns,3.75
leech_dsc_eco,period_ns,1.25
leech_dsc_eco,power_mw,87.2561
leech_dsc_eco,setup_slack_ns,0.036329
leech_dsc_eco,synth_cells,94958
leech_dsc_eco,timed_endpoints,60811
leech_dsc_eco,wire_length_um,1.11982e+06

name,figure,value
tarboro_cfp,bench_lane_msamples_per_s,60.002
tarboro_cfp,cell_area_um2,1.48194e+06
tarboro_cfp,core_area_um2,4.59879e+06
tarboro_cfp,die_area_um2,4.69491e+06
tarboro_cfp,excepted_endpoints,17512
tarboro_cfp,exceptions,20
tarboro_cfp,hold_slack_ns,0.018854
tarboro_cfp,max_delays_ns,8.333
tarboro_cfp,period_ns,8.333
tarboro_cfp,power_mw,81.1818
tarboro_cfp,setup_slack_ns,0.063757
tarboro_cfp,synth_cells,93666
tarboro_cfp,timed_endpoints,53918
tarboro_cfp,wire_length_um,5.36782e+06

name,figure,value
tarboro_cfp,bench_lane_msamples_per_s,60.002
tarboro_cfp,cell_area_um2,1.53551e+06
tarboro_cfp,core_area_um2,4.59879e+06
tarboro_cfp,die_area_um2,4.69491e+06
tarboro_cfp,excepted_endpoints,17294
tarboro_cfp,exceptions,20
tarboro_cfp,hold_slack_ns,0.088671
tarboro_cfp,max_delays_ns,8.333
tarboro_cfp,period_ns,8.333
tarboro_cfp,power_mw,131.081
tarboro_cfp,setup_slack_ns,0.049629
tarboro_cfp,synth_cells,95162
tarboro_cfp,timed_endpoints,53243
tarboro_cfp,wire_length_um,5.33202e+06

name,figure,value
tarboro_cfp,bench_lane_msamples_per_s,60.002
tarboro_cfp,cell_area_um2,1.52523e+06
tarboro_cfp,core_area_um2,4.59879e+06
tarboro_cfp,die_area_um2,4.69491e+06
tarboro_cfp,excepted_endpoints,17288
tarboro_cfp,exceptions,20
tarboro_cfp,hold_slack_ns,0.064921
tarboro_cfp,max_delays_ns,8.333
tarboro_cfp,period_ns,8.333
tarboro_cfp,power_mw,130.09
tarboro_cfp,setup_slack_ns,0.063468
tarboro_cfp,synth_cells,95162
tarboro_cfp,timed_endpoints,53240
tarboro_cfp,wire_length_um,5.21475e+06

name,figure,value
mctf,bench_frame_done_cycles,1.377e+06
mctf,bench_period_start_ns,9.17319e+06
mctf,cell_area_um2,1.84195e+06
mctf,core_area_um2,6.31292e+06
mctf,die_area_um2,6.4236e+06
mctf,excepted_endpoints,6886
mctf,exceptions,16
mctf,hold_slack_ns,0.049042
mctf,max_delays_ns,28.7
mctf,period_ns,8.7
mctf,power_mw,66.0241
mctf,setup_slack_ns,1.29038
mctf,synth_cells,60259
mctf,timed_endpoints,86190
mctf,wire_length_um,5.63473e+06
mctf_eco120,bench_frame_done_cycles,1.377e+06
mctf_eco120,bench_period_start_ns,9.17319e+06
mctf_eco120,cell_area_um2,1.84195e+06
mctf_eco120,core_area_um2,6.31292e+06
mctf_eco120,die_area_um2,6.4236e+06
mctf_eco120,excepted_endpoints,6886
mctf_eco120,exceptions,16
mctf_eco120,hold_slack_ns,0.049042
mctf_eco120,max_delays_ns,37.03
mctf_eco120,period_ns,8.33
mctf_eco120,power_mw,68.9452
mctf_eco120,setup_slack_ns,0.920383
mctf_eco120,synth_cells,60259
mctf_eco120,timed_endpoints,86190
mctf_eco120,wire_length_um,5.63473e+06

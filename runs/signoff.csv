name,figure,value
mctf,bench_frame_done_cycles,1.377e+06
mctf,bench_period_start_ns,9.17319e+06
mctf,cell_area_um2,1.84261e+06
mctf,core_area_um2,5.03958e+06
mctf,die_area_um2,5.13857e+06
mctf,excepted_endpoints,6932
mctf,exceptions,16
mctf,hold_slack_ns,0.055303
mctf,max_delays_ns,28.7
mctf,period_ns,8.7
mctf,power_mw,66.1738
mctf,setup_slack_ns,1.42212
mctf,synth_cells,60090
mctf,timed_endpoints,86112
mctf,wire_length_um,5.82648e+06
mctf_eco120,bench_frame_done_cycles,1.377e+06
mctf_eco120,bench_period_start_ns,9.17319e+06
mctf_eco120,cell_area_um2,1.84261e+06
mctf_eco120,core_area_um2,5.03958e+06
mctf_eco120,die_area_um2,5.13857e+06
mctf_eco120,excepted_endpoints,6932
mctf_eco120,exceptions,16
mctf_eco120,hold_slack_ns,0.055303
mctf_eco120,max_delays_ns,37.03
mctf_eco120,period_ns,8.33
mctf_eco120,power_mw,69.101
mctf_eco120,setup_slack_ns,1.05212
mctf_eco120,synth_cells,60090
mctf_eco120,timed_endpoints,86112
mctf_eco120,wire_length_um,5.82648e+06

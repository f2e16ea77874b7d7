name,figure,value
mctf,bench_frame_done_cycles,1.377e+06
mctf,bench_period_start_ns,9.17319e+06
mctf,cell_area_um2,1.81665e+06
mctf,core_area_um2,5.03958e+06
mctf,die_area_um2,5.13857e+06
mctf,energy_per_cycle_pj,399.598
mctf,excepted_endpoints,6966
mctf,exceptions,16
mctf,hold_slack_ns,0.057741
mctf,max_delays_ns,28.7
mctf,period_ns,8.7
mctf,power_mw,45.9308
mctf,setup_slack_ns,1.3923
mctf,synth_cells,57091
mctf,timed_endpoints,86608
mctf,wire_length_um,5.73498e+06
mctf_133,bench_frame_done_cycles,1.377e+06
mctf_133,bench_period_start_ns,9.17319e+06
mctf_133,cell_area_um2,1.81665e+06
mctf_133,core_area_um2,5.03958e+06
mctf_133,die_area_um2,5.13857e+06
mctf_133,energy_per_cycle_pj,399.297
mctf_133,excepted_endpoints,6966
mctf_133,exceptions,16
mctf_133,hold_slack_ns,0.057741
mctf_133,max_delays_ns,36.2
mctf_133,period_ns,7.5
mctf_133,power_mw,53.2395
mctf_133,setup_slack_ns,0.192305
mctf_133,synth_cells,57091
mctf_133,timed_endpoints,86608
mctf_133,wire_length_um,5.73498e+06
mctf_eco120,bench_frame_done_cycles,1.377e+06
mctf_eco120,bench_period_start_ns,9.17319e+06
mctf_eco120,cell_area_um2,1.81665e+06
mctf_eco120,core_area_um2,5.03958e+06
mctf_eco120,die_area_um2,5.13857e+06
mctf_eco120,energy_per_cycle_pj,399.501
mctf_eco120,excepted_endpoints,6966
mctf_eco120,exceptions,16
mctf_eco120,hold_slack_ns,0.057741
mctf_eco120,max_delays_ns,37.03
mctf_eco120,period_ns,8.33
mctf_eco120,power_mw,47.9593
mctf_eco120,setup_slack_ns,1.02231
mctf_eco120,synth_cells,57091
mctf_eco120,timed_endpoints,86608
mctf_eco120,wire_length_um,5.73498e+06

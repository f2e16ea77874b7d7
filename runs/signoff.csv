name,figure,value
mctf,bench_frame_done_cycles,1.377e+06
mctf,bench_period_start_ns,9.17319e+06
mctf,cell_area_um2,1.84354e+06
mctf,core_area_um2,5.03958e+06
mctf,die_area_um2,5.13857e+06
mctf,energy_per_cycle_pj,399.598
mctf,excepted_endpoints,7202
mctf,exceptions,16
mctf,hold_slack_ns,0.065305
mctf,max_delays_ns,28.7
mctf,period_ns,8.7
mctf,power_mw,46.6868
mctf,setup_slack_ns,1.24471
mctf,synth_cells,57628
mctf,timed_endpoints,87784
mctf,wire_length_um,5.87583e+06
mctf_133,bench_frame_done_cycles,1.377e+06
mctf_133,bench_period_start_ns,9.17319e+06
mctf_133,cell_area_um2,1.84354e+06
mctf_133,core_area_um2,5.03958e+06
mctf_133,die_area_um2,5.13857e+06
mctf_133,energy_per_cycle_pj,399.297
mctf_133,excepted_endpoints,7202
mctf_133,exceptions,16
mctf_133,hold_slack_ns,0.065305
mctf_133,max_delays_ns,36.2
mctf_133,period_ns,7.5
mctf_133,power_mw,54.1125
mctf_133,setup_slack_ns,0.044712
mctf_133,synth_cells,57628
mctf_133,timed_endpoints,87784
mctf_133,wire_length_um,5.87583e+06
mctf_eco120,bench_frame_done_cycles,1.377e+06
mctf_eco120,bench_period_start_ns,9.17319e+06
mctf_eco120,cell_area_um2,1.84354e+06
mctf_eco120,core_area_um2,5.03958e+06
mctf_eco120,die_area_um2,5.13857e+06
mctf_eco120,energy_per_cycle_pj,399.501
mctf_eco120,excepted_endpoints,7202
mctf_eco120,exceptions,16
mctf_eco120,hold_slack_ns,0.065305
mctf_eco120,max_delays_ns,37.03
mctf_eco120,period_ns,8.33
mctf_eco120,power_mw,48.7487
mctf_eco120,setup_slack_ns,0.874711
mctf_eco120,synth_cells,57628
mctf_eco120,timed_endpoints,87784
mctf_eco120,wire_length_um,5.87583e+06

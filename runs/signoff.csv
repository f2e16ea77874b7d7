name,figure,value
mctf,bench_frame_done_cycles,1.37697e+06
mctf,cell_area_um2,1.79071e+06
mctf,core_area_um2,6.31292e+06
mctf,die_area_um2,6.4236e+06
mctf,excepted_endpoints,6856
mctf,exceptions,16
mctf,hold_slack_ns,0.059715
mctf,max_delays_ns,28.7
mctf,period_ns,8.7
mctf,power_mw,61.907
mctf,setup_slack_ns,0.984984
mctf,synth_cells,59856
mctf,timed_endpoints,85728
mctf,wire_length_um,5.54929e+06

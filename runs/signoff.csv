name,figure,value
trg,bench_lane_pixels_per_cycle,0.657
trg,bench_workload_end_ns,858723
trg,bench_workload_start_ns,8562
trg,cell_area_um2,1.63985e+06
trg,core_area_um2,5.5591e+06
trg,die_area_um2,5.64654e+06
trg,excepted_endpoints,6980
trg,exceptions,15
trg,hold_slack_ns,-0.442803
trg,max_delays_ns,9.259
trg,period_ns,9.259
trg,power_mw,361.146
trg,setup_slack_ns,-16.5887
trg,synth_cells,108255
trg,timed_endpoints,108018
trg,wire_length_um,9.06089e+06

name,figure,value
trg,bench_lane_pixels_per_cycle,0.663
trg,bench_workload_end_ns,872168
trg,bench_workload_start_ns,14600
trg,cell_area_um2,1.52379e+06
trg,core_area_um2,5.5591e+06
trg,die_area_um2,5.64654e+06
trg,excepted_endpoints,384
trg,exceptions,15
trg,hold_slack_ns,0.08418
trg,max_delays_ns,9.259
trg,period_ns,9.259
trg,power_mw,340.934
trg,setup_slack_ns,0.00811
trg,synth_cells,95948
trg,timed_endpoints,110252
trg,wire_length_um,6.94375e+06
trg_eco,bench_lane_pixels_per_cycle,0.663
trg_eco,bench_workload_end_ns,872168
trg_eco,bench_workload_start_ns,14600
trg_eco,cell_area_um2,1.52493e+06
trg_eco,core_area_um2,5.5591e+06
trg_eco,die_area_um2,5.64654e+06
trg_eco,excepted_endpoints,384
trg_eco,exceptions,15
trg_eco,hold_slack_ns,0.080108
trg_eco,max_delays_ns,9.259
trg_eco,period_ns,9.259
trg_eco,power_mw,346.597
trg_eco,setup_slack_ns,-0.834419
trg_eco,synth_cells,95948
trg_eco,timed_endpoints,110252
trg_eco,wire_length_um,6.95192e+06

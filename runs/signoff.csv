name,figure,value
porlock,bench_cycles,334209
porlock,bench_mbist_cycles,13343
porlock,bench_pixels_per_cycle,1
porlock,bench_power_from_ns,537293
porlock,bench_power_to_ns,2.81811e+06
porlock,cell_area_um2,716576
porlock,core_area_um2,3.02699e+06
porlock,die_area_um2,3.1044e+06
porlock,excepted_endpoints,5532
porlock,exceptions,12
porlock,hold_slack_ns,0.06855
porlock,max_delays_ns,8.51
porlock,period_ns,8.51
porlock,power_mw,41.6069
porlock,setup_slack_ns,0.570605
porlock,synth_cells,33849
porlock,timed_endpoints,63056
porlock,wire_length_um,3.06521e+06
porlock-12,bench_cycles,334209
porlock-12,bench_mbist_cycles,13343
porlock-12,bench_pixels_per_cycle,1
porlock-12,bench_power_from_ns,537293
porlock-12,bench_power_to_ns,2.81811e+06
porlock-12,cell_area_um2,734943
porlock-12,core_area_um2,3.02699e+06
porlock-12,die_area_um2,3.1044e+06
porlock-12,excepted_endpoints,5188
porlock-12,exceptions,12
porlock-12,hold_slack_ns,0.115925
porlock-12,max_delays_ns,8.51
porlock-12,period_ns,8.51
porlock-12,power_mw,41.3177
porlock-12,setup_slack_ns,1.37471
porlock-12,synth_cells,34865
porlock-12,timed_endpoints,63167
porlock-12,wire_length_um,3.05494e+06
porlock-135,bench_cycles,340230
porlock-135,bench_mbist_cycles,13343
porlock-135,bench_pixels_per_cycle,1
porlock-135,bench_power_from_ns,512268
porlock-135,bench_power_to_ns,2.49773e+06
porlock-135,cell_area_um2,733849
porlock-135,core_area_um2,3.02699e+06
porlock-135,die_area_um2,3.1044e+06
porlock-135,excepted_endpoints,5192
porlock-135,exceptions,12
porlock-135,hold_slack_ns,0.077844
porlock-135,max_delays_ns,7.407
porlock-135,period_ns,7.407
porlock-135,power_mw,47.3707
porlock-135,setup_slack_ns,0.193482
porlock-135,synth_cells,34637
porlock-135,timed_endpoints,63169
porlock-135,wire_length_um,3.16067e+06
porlock-2,bench_cycles,334209
porlock-2,bench_mbist_cycles,13343
porlock-2,bench_pixels_per_cycle,1
porlock-2,bench_power_from_ns,537293
porlock-2,bench_power_to_ns,2.81811e+06
porlock-2,cell_area_um2,700886
porlock-2,core_area_um2,2.99799e+06
porlock-2,die_area_um2,3.07505e+06
porlock-2,excepted_endpoints,5056
porlock-2,exceptions,12
porlock-2,hold_slack_ns,0.07945
porlock-2,max_delays_ns,8.51
porlock-2,period_ns,8.51
porlock-2,power_mw,18.9199
porlock-2,setup_slack_ns,1.18731
porlock-2,synth_cells,28700
porlock-2,timed_endpoints,63528
porlock-2,wire_length_um,2.96981e+06
porlock-eco,bench_cycles,334209
porlock-eco,bench_mbist_cycles,13343
porlock-eco,bench_pixels_per_cycle,1
porlock-eco,bench_power_from_ns,537293
porlock-eco,bench_power_to_ns,2.81811e+06
porlock-eco,cell_area_um2,716576
porlock-eco,core_area_um2,3.02699e+06
porlock-eco,die_area_um2,3.1044e+06
porlock-eco,excepted_endpoints,5556
porlock-eco,exceptions,12
porlock-eco,hold_slack_ns,0.065646
porlock-eco,max_delays_ns,8.51
porlock-eco,period_ns,8.51
porlock-eco,power_mw,41.6794
porlock-eco,setup_slack_ns,0.546647
porlock-eco,synth_cells,33972
porlock-eco,timed_endpoints,63144
porlock-eco,wire_length_um,3.11331e+06

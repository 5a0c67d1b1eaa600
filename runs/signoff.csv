name,figure,value
porlock,bench_cycles,334209
porlock,bench_mbist_cycles,13343
porlock,bench_pixels_per_cycle,1
porlock,bench_power_from_ns,537293
porlock,bench_power_to_ns,2.81811e+06
porlock,cell_area_um2,706117
porlock,core_area_um2,3.02699e+06
porlock,die_area_um2,3.1044e+06
porlock,excepted_endpoints,5528
porlock,exceptions,12
porlock,hold_slack_ns,0.047473
porlock,max_delays_ns,8.51
porlock,period_ns,8.51
porlock,power_mw,41.0647
porlock,setup_slack_ns,0.70502
porlock,synth_cells,33849
porlock,timed_endpoints,63050
porlock,wire_length_um,3.06184e+06

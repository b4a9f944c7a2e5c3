name,figure,value
mosaicker,bench_frame_cycles,13209
mosaicker,cell_area_um2,1.14112e+06
mosaicker,core_area_um2,2.93933e+06
mosaicker,die_area_um2,2.9726e+06
mosaicker,excepted_endpoints,8
mosaicker,exceptions,7
mosaicker,hold_slack_ns,0.031175
mosaicker,max_delays_ns,52.17
mosaicker,period_ns,8.695
mosaicker,power_mw,67.4324
mosaicker,setup_slack_ns,0.078638
mosaicker,synth_cells,119601
mosaicker,timed_endpoints,30648
mosaicker,wire_length_um,5.22581e+06
mosaicker_lm,bench_frame_cycles,14179
mosaicker_lm,cell_area_um2,1.1596e+06
mosaicker_lm,core_area_um2,2.93933e+06
mosaicker_lm,die_area_um2,2.9726e+06
mosaicker_lm,excepted_endpoints,8
mosaicker_lm,exceptions,7
mosaicker_lm,hold_slack_ns,0.03061
mosaicker_lm,max_delays_ns,52.17
mosaicker_lm,period_ns,8.695
mosaicker_lm,power_mw,72.1185
mosaicker_lm,setup_slack_ns,0.085029
mosaicker_lm,synth_cells,122943
mosaicker_lm,timed_endpoints,31908
mosaicker_lm,wire_length_um,4.95428e+06

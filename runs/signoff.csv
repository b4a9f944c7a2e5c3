name,figure,value
mosaicker,bench_frame_cycles,13209
mosaicker,cell_area_um2,1.11968e+06
mosaicker,core_area_um2,2.93933e+06
mosaicker,die_area_um2,2.9726e+06
mosaicker,excepted_endpoints,8
mosaicker,exceptions,7
mosaicker,hold_slack_ns,0.015767
mosaicker,max_delays_ns,52.17
mosaicker,period_ns,8.695
mosaicker,power_mw,65.1285
mosaicker,setup_slack_ns,0.054857
mosaicker,synth_cells,119442
mosaicker,timed_endpoints,30771
mosaicker,wire_length_um,4.96995e+06
mosaicker_lm,bench_frame_cycles,14180
mosaicker_lm,cell_area_um2,1.19894e+06
mosaicker_lm,core_area_um2,2.93933e+06
mosaicker_lm,die_area_um2,2.9726e+06
mosaicker_lm,excepted_endpoints,8
mosaicker_lm,exceptions,7
mosaicker_lm,hold_slack_ns,0.002874
mosaicker_lm,max_delays_ns,52.17
mosaicker_lm,period_ns,8.695
mosaicker_lm,power_mw,75.1127
mosaicker_lm,setup_slack_ns,0.071383
mosaicker_lm,synth_cells,124626
mosaicker_lm,timed_endpoints,32038
mosaicker_lm,wire_length_um,5.13105e+06

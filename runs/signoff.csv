name,figure,value
mosaicker,bench_frame_cycles,13209
mosaicker,cell_area_um2,1.05098e+06
mosaicker,core_area_um2,2.93933e+06
mosaicker,die_area_um2,2.9726e+06
mosaicker,excepted_endpoints,12
mosaicker,exceptions,7
mosaicker,hold_slack_ns,-0.026452
mosaicker,max_delays_ns,52.17
mosaicker,period_ns,8.695
mosaicker,power_mw,64.1804
mosaicker,setup_slack_ns,-0.575756
mosaicker,synth_cells,113016
mosaicker,timed_endpoints,31199
mosaicker,wire_length_um,4.35925e+06

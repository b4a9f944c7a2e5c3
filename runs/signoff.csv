name,figure,value
mosaicker,bench_frame_cycles,13209
mosaicker,cell_area_um2,1.15025e+06
mosaicker,core_area_um2,2.93933e+06
mosaicker,die_area_um2,2.9726e+06
mosaicker,excepted_endpoints,8
mosaicker,exceptions,7
mosaicker,hold_slack_ns,0.018219
mosaicker,max_delays_ns,52.17
mosaicker,period_ns,8.695
mosaicker,power_mw,69.2286
mosaicker,setup_slack_ns,0.019047
mosaicker,synth_cells,119601
mosaicker,timed_endpoints,30708
mosaicker,wire_length_um,5.26613e+06
mosaicker_lm,bench_frame_cycles,14179
mosaicker_lm,cell_area_um2,1.16772e+06
mosaicker_lm,core_area_um2,2.93933e+06
mosaicker_lm,die_area_um2,2.9726e+06
mosaicker_lm,excepted_endpoints,8
mosaicker_lm,exceptions,7
mosaicker_lm,hold_slack_ns,0.023722
mosaicker_lm,max_delays_ns,52.17
mosaicker_lm,period_ns,8.695
mosaicker_lm,power_mw,73.3523
mosaicker_lm,setup_slack_ns,0.093856
mosaicker_lm,synth_cells,122943
mosaicker_lm,timed_endpoints,31968
mosaicker_lm,wire_length_um,4.96972e+06

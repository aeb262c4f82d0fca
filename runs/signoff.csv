name,figure,value
weq_slice,bench_symbols_per_cycle,4
weq_slice,cell_area_um2,7884.31
weq_slice,cell_power_mw,17.6207
weq_slice,core_area_um2,12688.2
weq_slice,die_area_um2,12688.2
weq_slice,excepted_endpoints,261
weq_slice,exceptions,13
weq_slice,hold_slack_ns,0.005067
weq_slice,max_delays_ns,0.678
weq_slice,period_ns,0.6779
weq_slice,power_mw,55.8873
weq_slice,setup_slack_ns,0.011446
weq_slice,synth_cells,42172
weq_slice,timed_endpoints,28911
weq_slice,wire_length_um,347488
weq_slice_eco,bench_symbols_per_cycle,4
weq_slice_eco,cell_area_um2,7903.22
weq_slice_eco,core_area_um2,12688.2
weq_slice_eco,die_area_um2,12688.2
weq_slice_eco,eco_changed_share,0
weq_slice_eco,excepted_endpoints,261
weq_slice_eco,exceptions,13
weq_slice_eco,hold_slack_ns,0.006971
weq_slice_eco,max_delays_ns,0.678
weq_slice_eco,period_ns,0.6779
weq_slice_eco,power_mw,58.9285
weq_slice_eco,setup_slack_ns,0.030745
weq_slice_eco,synth_cells,41981
weq_slice_eco,timed_endpoints,28849
weq_slice_eco,wire_length_um,336371
weq_top,bench_symbols_per_cycle,4
weq_top,cell_area_um2,15977.8
weq_top,cell_power_mw,41.9414
weq_top,core_area_um2,54925.3
weq_top,die_area_um2,82749.3
weq_top,excepted_endpoints,377
weq_top,exceptions,21
weq_top,hold_slack_ns,0.004332
weq_top,max_delays_ns,0.678
weq_top,period_ns,0.6779
weq_top,power_mw,275.685
weq_top,setup_slack_ns,0.001816
weq_top,synth_cells,90384
weq_top,timed_endpoints,73273
weq_top,wire_length_um,1.36252e+06
weq_top_eco,bench_symbols_per_cycle,4
weq_top_eco,cell_area_um2,15509
weq_top_eco,core_area_um2,54202.6
weq_top_eco,die_area_um2,82026.6
weq_top_eco,eco_changed_share,0
weq_top_eco,excepted_endpoints,377
weq_top_eco,exceptions,21
weq_top_eco,hold_slack_ns,0.004954
weq_top_eco,max_delays_ns,0.678
weq_top_eco,period_ns,0.6779
weq_top_eco,power_mw,293.194
weq_top_eco,setup_slack_ns,0.017384
weq_top_eco,synth_cells,90492
weq_top_eco,timed_endpoints,72859
weq_top_eco,wire_length_um,1.3038e+06

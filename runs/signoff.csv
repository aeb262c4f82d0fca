name,figure,value
weq_slice,bench_symbols_per_cycle,4
weq_slice,cell_area_um2,7866.57
weq_slice,cell_power_mw,17.3163
weq_slice,core_area_um2,12688.2
weq_slice,die_area_um2,12688.2
weq_slice,excepted_endpoints,261
weq_slice,exceptions,13
weq_slice,hold_slack_ns,0.004528
weq_slice,max_delays_ns,0.678
weq_slice,period_ns,0.6779
weq_slice,power_mw,55.5823
weq_slice,setup_slack_ns,0.008137
weq_slice,synth_cells,42280
weq_slice,timed_endpoints,28883
weq_slice,wire_length_um,349203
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
weq_top,cell_area_um2,15934.1
weq_top,cell_power_mw,42.0688
weq_top,core_area_um2,54925.3
weq_top,die_area_um2,82749.3
weq_top,excepted_endpoints,377
weq_top,exceptions,21
weq_top,hold_slack_ns,0.007203
weq_top,max_delays_ns,0.678
weq_top,period_ns,0.6779
weq_top,power_mw,274.592
weq_top,setup_slack_ns,0.003881
weq_top,synth_cells,90086
weq_top,timed_endpoints,73245
weq_top,wire_length_um,1.34146e+06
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

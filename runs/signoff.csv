name,figure,value
weq_slice,bench_symbols_per_cycle,4
weq_slice,cell_area_um2,7927.95
weq_slice,core_area_um2,13385.8
weq_slice,die_area_um2,13385.8
weq_slice,excepted_endpoints,261
weq_slice,exceptions,13
weq_slice,hold_slack_ns,0.01243
weq_slice,max_delays_ns,0.678
weq_slice,period_ns,0.6779
weq_slice,power_mw,59.1512
weq_slice,setup_slack_ns,0.020747
weq_slice,synth_cells,41981
weq_slice,timed_endpoints,28849
weq_slice,wire_length_um,347779

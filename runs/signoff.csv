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
weq_top,bench_symbols_per_cycle,4
weq_top,cell_area_um2,14062.8
weq_top,core_area_um2,55231.6
weq_top,die_area_um2,84700.8
weq_top,excepted_endpoints,376
weq_top,exceptions,21
weq_top,hold_slack_ns,0.012718
weq_top,max_delays_ns,0.678
weq_top,period_ns,0.6779
weq_top,power_mw,291.18
weq_top,setup_slack_ns,0.004995
weq_top,synth_cells,80101
weq_top,timed_endpoints,68006
weq_top,wire_length_um,1.25621e+06

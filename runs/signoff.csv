name,figure,value
rqt,bench_cu_cycles,865
rqt,bench_partial_cu_cycles,867
rqt,bench_window_end_ns,19655
rqt,bench_window_start_ns,1642
rqt,cell_area_um2,21924.8
rqt,core_area_um2,42975.8
rqt,die_area_um2,44834.5
rqt,excepted_endpoints,55254
rqt,exceptions,13
rqt,hold_slack_ns,0.008422
rqt,max_delays_ns,0.833
rqt,period_ns,0.833
rqt,power_mw,58.6141
rqt,setup_slack_ns,0.022391
rqt,synth_cells,130368
rqt,timed_endpoints,129779
rqt,wire_length_um,853870

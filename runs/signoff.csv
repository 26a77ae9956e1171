name,figure,value
tse,bench_segment_interval_clocks,8
tse,bench_stream_stall_clocks,8
tse,bench_stream_stall_full_queue_clocks,100
tse,bench_trigger_latency_clocks,11
tse,cell_area_um2,718738
tse,core_area_um2,2.13866e+06
tse,die_area_um2,2.18372e+06
tse,excepted_endpoints,2266
tse,exceptions,25
tse,hold_slack_ns,0.044062
tse,max_delays_ns,7
tse,period_ns,7.142
tse,power_mw,39.217
tse,setup_slack_ns,0.424983
tse,synth_cells,44775
tse,timed_endpoints,22743
tse,trigger_latency_spread_clocks,0
tse,wire_length_um,2.28163e+06
tse3,bench_segment_interval_clocks,8
tse3,bench_stream_stall_clocks,8
tse3,bench_stream_stall_full_queue_clocks,100
tse3,bench_trigger_latency_clocks,11
tse3,cell_area_um2,1.14489e+06
tse3,core_area_um2,3.39979e+06
tse3,die_area_um2,3.45665e+06
tse3,excepted_endpoints,2974
tse3,exceptions,25
tse3,hold_slack_ns,-0.020283
tse3,max_delays_ns,7
tse3,period_ns,7.142
tse3,power_mw,60.1225
tse3,setup_slack_ns,-0.412715
tse3,synth_cells,120526
tse3,timed_endpoints,34228
tse3,trigger_latency_spread_clocks,0
tse3,wire_length_um,4.15627e+06

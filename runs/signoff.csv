name,figure,value
ibc_pipe,bench_cmd_latency,9
ibc_pipe,bench_ctu_cycles,341
ibc_pipe,cell_area_um2,7580.45
ibc_pipe,core_area_um2,23386.3
ibc_pipe,die_area_um2,24092
ibc_pipe,excepted_endpoints,0
ibc_pipe,exceptions,2
ibc_pipe,hold_slack_ns,0.001599
ibc_pipe,period_ns,0.943
ibc_pipe,power_mw,77.014
ibc_pipe,setup_slack_ns,0.007589
ibc_pipe,synth_cells,40548
ibc_pipe,timed_endpoints,36946
ibc_pipe,wire_length_um,488636
ibc_pipe_eco,bench_cmd_latency,9
ibc_pipe_eco,bench_ctu_cycles,341
ibc_pipe_eco,cell_area_um2,7524.13
ibc_pipe_eco,core_area_um2,23386.3
ibc_pipe_eco,die_area_um2,24092
ibc_pipe_eco,excepted_endpoints,0
ibc_pipe_eco,exceptions,2
ibc_pipe_eco,hold_slack_ns,0.001979
ibc_pipe_eco,period_ns,0.943
ibc_pipe_eco,power_mw,77.3864
ibc_pipe_eco,setup_slack_ns,0.008372
ibc_pipe_eco,synth_cells,41106
ibc_pipe_eco,timed_endpoints,36938
ibc_pipe_eco,wire_length_um,481038
ibc_top,bench_cmd_latency,9
ibc_top,bench_ctu_cycles,341
ibc_top,cell_area_um2,10872.7
ibc_top,core_area_um2,136957
ibc_top,die_area_um2,138772
ibc_top,excepted_endpoints,636
ibc_top,exceptions,18
ibc_top,hold_slack_ns,-0.111212
ibc_top,max_delays_ns,13.443
ibc_top,period_ns,0.943
ibc_top,power_mw,345.114
ibc_top,setup_slack_ns,-0.253897
ibc_top,synth_cells,39420
ibc_top,timed_endpoints,63046
ibc_top,wire_length_um,1.68514e+06

name,figure,value
lcc_channel,bench_lanes,12
lcc_channel,bench_search_cycles,411461
lcc_channel,bench_search_end_ns,300093
lcc_channel,bench_search_start_ns,8367
lcc_channel,cell_area_um2,11966.9
lcc_channel,core_area_um2,21166.3
lcc_channel,die_area_um2,38129.4
lcc_channel,excepted_endpoints,2176
lcc_channel,exceptions,9
lcc_channel,hold_slack_ns,0.009185
lcc_channel,max_delays_ns,0.809
lcc_channel,period_ns,0.709
lcc_channel,power_mw,127.502
lcc_channel,search_lane_cycles,4.93753e+06
lcc_channel,setup_slack_ns,0.009585
lcc_channel,synth_cells,59840
lcc_channel,timed_endpoints,67002
lcc_channel,wire_length_um,534451
lcc_channel_eco,bench_lanes,12
lcc_channel_eco,bench_search_cycles,411461
lcc_channel_eco,bench_search_end_ns,300093
lcc_channel_eco,bench_search_start_ns,8367
lcc_channel_eco,cell_area_um2,11911.3
lcc_channel_eco,core_area_um2,21215.6
lcc_channel_eco,die_area_um2,38168.1
lcc_channel_eco,excepted_endpoints,2176
lcc_channel_eco,exceptions,9
lcc_channel_eco,hold_slack_ns,0.008699
lcc_channel_eco,max_delays_ns,0.809
lcc_channel_eco,period_ns,0.709
lcc_channel_eco,power_mw,127.082
lcc_channel_eco,search_lane_cycles,4.93753e+06
lcc_channel_eco,setup_slack_ns,0.008048
lcc_channel_eco,synth_cells,60591
lcc_channel_eco,timed_endpoints,66412
lcc_channel_eco,wire_length_um,529470
lcc_top,bench_lanes,12
lcc_top,bench_search_cycles,411461
lcc_top,bench_search_end_ns,300093
lcc_top,bench_search_start_ns,8367
lcc_top,cell_area_um2,4899.54
lcc_top,core_area_um2,278890
lcc_top,die_area_um2,279215
lcc_top,excepted_endpoints,912
lcc_top,exceptions,8
lcc_top,hold_slack_ns,0.003248
lcc_top,max_delays_ns,0.709
lcc_top,period_ns,0.709
lcc_top,power_mw,780.719
lcc_top,search_lane_cycles,4.93753e+06
lcc_top,setup_slack_ns,0.007893
lcc_top,synth_cells,19349
lcc_top,timed_endpoints,34906
lcc_top,wire_length_um,343563
lcc_top_eco,bench_lanes,12
lcc_top_eco,bench_search_cycles,411461
lcc_top_eco,bench_search_end_ns,300093
lcc_top_eco,bench_search_start_ns,8367
lcc_top_eco,cell_area_um2,4053.04
lcc_top_eco,core_area_um2,278365
lcc_top_eco,die_area_um2,278690
lcc_top_eco,excepted_endpoints,912
lcc_top_eco,exceptions,8
lcc_top_eco,hold_slack_ns,0.00987
lcc_top_eco,max_delays_ns,0.709
lcc_top_eco,period_ns,0.709
lcc_top_eco,power_mw,777.818
lcc_top_eco,search_lane_cycles,4.93753e+06
lcc_top_eco,setup_slack_ns,0.012026
lcc_top_eco,synth_cells,16172
lcc_top_eco,timed_endpoints,28386
lcc_top_eco,wire_length_um,317318

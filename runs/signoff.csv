name,figure,value
dcr_slice,bench_tile_interval_cycles,7.998
dcr_slice,bench_tile_latency_cycles,29
dcr_slice,cell_area_um2,14875.2
dcr_slice,core_area_um2,30673.7
dcr_slice,die_area_um2,31777.8
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,2
dcr_slice,hold_slack_ns,0.007501
dcr_slice,period_ns,0.709
dcr_slice,power_mw,65.8107
dcr_slice,setup_slack_ns,0.008454
dcr_slice,synth_cells,67277
dcr_slice,timed_endpoints,97066
dcr_slice,wire_length_um,602779

name,figure,value
dcr_slice,bench_tile_interval_cycles,7.998
dcr_slice,bench_tile_latency_cycles,29
dcr_slice,cell_area_um2,14875.2
dcr_slice,core_area_um2,30673.7
dcr_slice,die_area_um2,31777.8
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,2
dcr_slice,hold_slack_ns,0.002653
dcr_slice,period_ns,0.709
dcr_slice,power_mw,66.8977
dcr_slice,setup_slack_ns,0.015366
dcr_slice,synth_cells,67127
dcr_slice,timed_endpoints,97090
dcr_slice,wire_length_um,606243
dcr_top,bench_cycles,8761
dcr_top,bench_idle_end_ns,2263.8
dcr_top,bench_idle_start_ns,68.8
dcr_top,bench_idle_write_cycles,0
dcr_top,bench_idle_write_cycles_m0,0
dcr_top,bench_idle_write_cycles_m1,0
dcr_top,bench_pixels_per_cycle,31.752
dcr_top,bench_workload_end_ns,4650.3
dcr_top,bench_workload_start_ns,1723.6
dcr_top,cell_area_um2,17437.5
dcr_top,core_area_um2,49978.9
dcr_top,die_area_um2,185002
dcr_top,excepted_endpoints,60
dcr_top,exceptions,6
dcr_top,hold_slack_ns,0.011793
dcr_top,max_delays_ns,0.709
dcr_top,period_ns,0.709
dcr_top,power_mw,310.976
dcr_top,setup_slack_ns,0.010672
dcr_top,synth_cells,63519
dcr_top,timed_endpoints,138640
dcr_top,wire_length_um,1.22318e+06

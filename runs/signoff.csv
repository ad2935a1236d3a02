name,figure,value
bf_slice,bench_traffic_end_ns,48693
bf_slice,bench_traffic_start_ns,30142
bf_slice,bench_zone_cycles,1559
bf_slice,cell_area_um2,4597.07
bf_slice,core_area_um2,11047
bf_slice,die_area_um2,11570.5
bf_slice,excepted_endpoints,0
bf_slice,exceptions,6
bf_slice,hold_slack_ns,0.008562
bf_slice,period_ns,0.943
bf_slice,power_mw,23.7529
bf_slice,setup_slack_ns,0.020839
bf_slice,synth_cells,28736
bf_slice,timed_endpoints,25260
bf_slice,wire_length_um,160326
bf_stitch,bench_traffic_end_ns,48693
bf_stitch,bench_traffic_start_ns,30142
bf_stitch,bench_zone_cycles,1559
bf_stitch,cell_area_um2,2909.56
bf_stitch,core_area_um2,14992.3
bf_stitch,die_area_um2,15563.6
bf_stitch,excepted_endpoints,0
bf_stitch,exceptions,6
bf_stitch,hold_slack_ns,0.009057
bf_stitch,period_ns,0.943
bf_stitch,power_mw,46.6947
bf_stitch,setup_slack_ns,0.016133
bf_stitch,synth_cells,16395
bf_stitch,timed_endpoints,21432
bf_stitch,wire_length_um,219285
bf_top,bench_traffic_end_ns,48693
bf_top,bench_traffic_start_ns,30142
bf_top,bench_zone_cycles,1559
bf_top,cell_area_um2,2353.59
bf_top,core_area_um2,84879.7
bf_top,die_area_um2,86220.4
bf_top,excepted_endpoints,498
bf_top,exceptions,20
bf_top,hold_slack_ns,0.014756
bf_top,max_delays_ns,0.943
bf_top,period_ns,0.943
bf_top,power_mw,149.249
bf_top,setup_slack_ns,0.010083
bf_top,synth_cells,9181
bf_top,timed_endpoints,21242
bf_top,wire_length_um,292057
bf_top-rev2,bench_traffic_end_ns,48693
bf_top-rev2,bench_traffic_start_ns,30142
bf_top-rev2,bench_zone_cycles,1559
bf_top-rev2,cell_area_um2,2244.42
bf_top-rev2,core_area_um2,80596.8
bf_top-rev2,die_area_um2,81892.6
bf_top-rev2,excepted_endpoints,498
bf_top-rev2,exceptions,20
bf_top-rev2,hold_slack_ns,0.012977
bf_top-rev2,max_delays_ns,0.943
bf_top-rev2,period_ns,0.943
bf_top-rev2,power_mw,148.846
bf_top-rev2,setup_slack_ns,0.032688
bf_top-rev2,synth_cells,9181
bf_top-rev2,timed_endpoints,21242
bf_top-rev2,wire_length_um,286470

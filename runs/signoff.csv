name,figure,value
bf_slice,bench_traffic_end_ns,46542
bf_slice,bench_traffic_start_ns,30142
bf_slice,bench_zone_cycles,1559
bf_slice,cell_area_um2,4790.33
bf_slice,core_area_um2,11047
bf_slice,die_area_um2,11570.5
bf_slice,excepted_endpoints,0
bf_slice,exceptions,6
bf_slice,hold_slack_ns,0.00674
bf_slice,period_ns,0.833
bf_slice,power_mw,26.5527
bf_slice,setup_slack_ns,0.008099
bf_slice,synth_cells,30789
bf_slice,timed_endpoints,25260
bf_slice,wire_length_um,162143
bf_stitch,bench_traffic_end_ns,46542
bf_stitch,bench_traffic_start_ns,30142
bf_stitch,bench_zone_cycles,1559
bf_stitch,cell_area_um2,2977.51
bf_stitch,core_area_um2,14992.3
bf_stitch,die_area_um2,15563.6
bf_stitch,excepted_endpoints,0
bf_stitch,exceptions,6
bf_stitch,hold_slack_ns,0.007281
bf_stitch,period_ns,0.833
bf_stitch,power_mw,48.1044
bf_stitch,setup_slack_ns,0.020518
bf_stitch,synth_cells,17072
bf_stitch,timed_endpoints,21432
bf_stitch,wire_length_um,216699
bf_top,bench_traffic_end_ns,46542
bf_top,bench_traffic_start_ns,30142
bf_top,bench_zone_cycles,1559
bf_top,cell_area_um2,2514.73
bf_top,core_area_um2,84879.7
bf_top,die_area_um2,86220.4
bf_top,excepted_endpoints,542
bf_top,exceptions,22
bf_top,hold_slack_ns,0.012998
bf_top,max_delays_ns,0.833
bf_top,period_ns,0.833
bf_top,power_mw,164.147
bf_top,setup_slack_ns,0.009144
bf_top,synth_cells,11658
bf_top,timed_endpoints,22665
bf_top,wire_length_um,289824
bf_top-rev2,bench_traffic_end_ns,46542
bf_top-rev2,bench_traffic_start_ns,30142
bf_top-rev2,bench_zone_cycles,1559
bf_top-rev2,cell_area_um2,2515.68
bf_top-rev2,core_area_um2,80596.8
bf_top-rev2,die_area_um2,81892.6
bf_top-rev2,excepted_endpoints,542
bf_top-rev2,exceptions,22
bf_top-rev2,hold_slack_ns,0.007581
bf_top-rev2,max_delays_ns,0.833
bf_top-rev2,period_ns,0.833
bf_top-rev2,power_mw,164.109
bf_top-rev2,setup_slack_ns,0.015285
bf_top-rev2,synth_cells,11658
bf_top-rev2,timed_endpoints,22665
bf_top-rev2,wire_length_um,287252

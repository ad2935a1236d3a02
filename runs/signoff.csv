name,figure,value
bf_slice,bench_traffic_end_ns,46542
bf_slice,bench_traffic_start_ns,30142
bf_slice,bench_zone_cycles,1559
bf_slice,cell_area_um2,4638.82
bf_slice,core_area_um2,11047
bf_slice,die_area_um2,11570.5
bf_slice,excepted_endpoints,0
bf_slice,exceptions,6
bf_slice,hold_slack_ns,0.00932
bf_slice,period_ns,0.833
bf_slice,power_mw,26.3942
bf_slice,setup_slack_ns,0.021315
bf_slice,synth_cells,28737
bf_slice,timed_endpoints,25260
bf_slice,wire_length_um,158546
bf_stitch,bench_traffic_end_ns,46542
bf_stitch,bench_traffic_start_ns,30142
bf_stitch,bench_zone_cycles,1559
bf_stitch,cell_area_um2,2969.26
bf_stitch,core_area_um2,14992.3
bf_stitch,die_area_um2,15563.6
bf_stitch,excepted_endpoints,0
bf_stitch,exceptions,6
bf_stitch,hold_slack_ns,0.010126
bf_stitch,period_ns,0.833
bf_stitch,power_mw,48.1635
bf_stitch,setup_slack_ns,0.031722
bf_stitch,synth_cells,16646
bf_stitch,timed_endpoints,21432
bf_stitch,wire_length_um,222475
bf_top,bench_traffic_end_ns,46542
bf_top,bench_traffic_start_ns,30142
bf_top,bench_zone_cycles,1559
bf_top,cell_area_um2,2503.72
bf_top,core_area_um2,84879.7
bf_top,die_area_um2,86220.4
bf_top,excepted_endpoints,548
bf_top,exceptions,22
bf_top,hold_slack_ns,0.015749
bf_top,max_delays_ns,0.833
bf_top,period_ns,0.833
bf_top,power_mw,163.582
bf_top,setup_slack_ns,0.025209
bf_top,synth_cells,11616
bf_top,timed_endpoints,22785
bf_top,wire_length_um,293452
bf_top-rev2,bench_traffic_end_ns,46542
bf_top-rev2,bench_traffic_start_ns,30142
bf_top-rev2,bench_zone_cycles,1559
bf_top-rev2,cell_area_um2,2487.13
bf_top-rev2,core_area_um2,80596.8
bf_top-rev2,die_area_um2,81892.6
bf_top-rev2,excepted_endpoints,548
bf_top-rev2,exceptions,22
bf_top-rev2,hold_slack_ns,0.016125
bf_top-rev2,max_delays_ns,0.833
bf_top-rev2,period_ns,0.833
bf_top-rev2,power_mw,163.456
bf_top-rev2,setup_slack_ns,0.018467
bf_top-rev2,synth_cells,11616
bf_top-rev2,timed_endpoints,22785
bf_top-rev2,wire_length_um,288653

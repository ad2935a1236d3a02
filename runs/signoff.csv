name,figure,value
bf_slice,bench_traffic_end_ns,48693
bf_slice,bench_traffic_start_ns,30142
bf_slice,bench_zone_cycles,1559
bf_slice,cell_area_um2,4584.01
bf_slice,core_area_um2,11104.7
bf_slice,die_area_um2,11628.9
bf_slice,excepted_endpoints,0
bf_slice,exceptions,6
bf_slice,hold_slack_ns,0.009776
bf_slice,period_ns,0.943
bf_slice,power_mw,20.9885
bf_slice,setup_slack_ns,0.020387
bf_slice,synth_cells,28962
bf_slice,timed_endpoints,25248
bf_slice,wire_length_um,158725
bf_stitch,bench_traffic_end_ns,48693
bf_stitch,bench_traffic_start_ns,30142
bf_stitch,bench_zone_cycles,1559
bf_stitch,cell_area_um2,2898.12
bf_stitch,core_area_um2,15050.1
bf_stitch,die_area_um2,15622.1
bf_stitch,excepted_endpoints,0
bf_stitch,exceptions,6
bf_stitch,hold_slack_ns,0.009314
bf_stitch,period_ns,0.943
bf_stitch,power_mw,139.419
bf_stitch,setup_slack_ns,0.032634
bf_stitch,synth_cells,16904
bf_stitch,timed_endpoints,21315
bf_stitch,wire_length_um,220000
bf_top,bench_traffic_end_ns,48693
bf_top,bench_traffic_start_ns,30142
bf_top,bench_zone_cycles,1559
bf_top,cell_area_um2,2148.81
bf_top,core_area_um2,84879.7
bf_top,die_area_um2,86220.4
bf_top,excepted_endpoints,498
bf_top,exceptions,20
bf_top,hold_slack_ns,0.011786
bf_top,max_delays_ns,0.943
bf_top,period_ns,0.943
bf_top,power_mw,229.131
bf_top,setup_slack_ns,0.047315
bf_top,synth_cells,9467
bf_top,timed_endpoints,21239
bf_top,wire_length_um,280300
bf_top-rev2,bench_traffic_end_ns,48693
bf_top-rev2,bench_traffic_start_ns,30142
bf_top-rev2,bench_zone_cycles,1559
bf_top-rev2,cell_area_um2,2158.19
bf_top-rev2,core_area_um2,80596.8
bf_top-rev2,die_area_um2,81892.6
bf_top-rev2,excepted_endpoints,498
bf_top-rev2,exceptions,20
bf_top-rev2,hold_slack_ns,0.008988
bf_top-rev2,max_delays_ns,0.943
bf_top-rev2,period_ns,0.943
bf_top-rev2,power_mw,229.117
bf_top-rev2,setup_slack_ns,0.037339
bf_top-rev2,synth_cells,9467
bf_top-rev2,timed_endpoints,21239
bf_top-rev2,wire_length_um,272580

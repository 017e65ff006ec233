name,figure,value
mtr_link,bench_msgs_per_kcycle,4000
mtr_link,bench_peak_end_ns,9810
mtr_link,bench_peak_start_ns,1675
mtr_link,cell_area_um2,3579.04
mtr_link,core_area_um2,8627.95
mtr_link,die_area_um2,13092.2
mtr_link,excepted_endpoints,0
mtr_link,exceptions,8
mtr_link,hold_slack_ns,0.014507
mtr_link,period_ns,1.25
mtr_link,power_mw,75.4371
mtr_link,setup_slack_ns,0.082181
mtr_link,synth_cells,18703
mtr_link,timed_endpoints,43727
mtr_link,wire_length_um,210099
mtr_link_eco,bench_msgs_per_kcycle,4000
mtr_link_eco,bench_peak_end_ns,9810
mtr_link_eco,bench_peak_start_ns,1675
mtr_link_eco,cell_area_um2,3579.04
mtr_link_eco,core_area_um2,8627.95
mtr_link_eco,die_area_um2,13092.2
mtr_link_eco,excepted_endpoints,0
mtr_link_eco,exceptions,8
mtr_link_eco,hold_slack_ns,0.014507
mtr_link_eco,nets_rerouted_over_listed,0
mtr_link_eco,period_ns,1.25
mtr_link_eco,power_mw,75.4374
mtr_link_eco,setup_slack_ns,0.082187
mtr_link_eco,synth_cells,19180
mtr_link_eco,timed_endpoints,43731
mtr_link_eco,wire_length_um,210420
mtr_top,bench_msgs_per_kcycle,4000
mtr_top,bench_peak_end_ns,9810
mtr_top,bench_peak_start_ns,1675
mtr_top,cell_area_um2,3687.6
mtr_top,core_area_um2,244552
mtr_top,die_area_um2,248863
mtr_top,excepted_endpoints,6164
mtr_top,exceptions,20
mtr_top,hold_slack_ns,0.005147
mtr_top,max_delays_ns,1.25
mtr_top,period_ns,1.25
mtr_top,power_mw,608.38
mtr_top,setup_slack_ns,0.170157
mtr_top,synth_cells,16438
mtr_top,timed_endpoints,48362
mtr_top,wire_length_um,531826
mtr_top_eco,bench_msgs_per_kcycle,4000
mtr_top_eco,bench_peak_end_ns,9810
mtr_top_eco,bench_peak_start_ns,1675
mtr_top_eco,cell_area_um2,3687.6
mtr_top_eco,core_area_um2,244552
mtr_top_eco,die_area_um2,248863
mtr_top_eco,excepted_endpoints,6164
mtr_top_eco,exceptions,20
mtr_top_eco,hold_slack_ns,0.005147
mtr_top_eco,max_delays_ns,1.25
mtr_top_eco,period_ns,1.25
mtr_top_eco,power_mw,608.382
mtr_top_eco,setup_slack_ns,0.170157
mtr_top_eco,synth_cells,16438
mtr_top_eco,timed_endpoints,48870
mtr_top_eco,wire_length_um,531826

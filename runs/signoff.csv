name,figure,value
mtr_link,bench_msgs_per_kcycle,4000
mtr_link,cell_area_um2,3579.04
mtr_link,core_area_um2,8627.95
mtr_link,die_area_um2,13092.2
mtr_link,excepted_endpoints,0
mtr_link,exceptions,8
mtr_link,hold_slack_ns,0.014507
mtr_link,period_ns,1.25
mtr_link,power_mw,73.7377
mtr_link,setup_slack_ns,0.082181
mtr_link,synth_cells,18703
mtr_link,timed_endpoints,43727
mtr_link,wire_length_um,210099
mtr_top,bench_msgs_per_kcycle,4000
mtr_top,cell_area_um2,3687.6
mtr_top,core_area_um2,244552
mtr_top,die_area_um2,248863
mtr_top,excepted_endpoints,6164
mtr_top,exceptions,20
mtr_top,hold_slack_ns,0.005147
mtr_top,max_delays_ns,1.25
mtr_top,period_ns,1.25
mtr_top,power_mw,594.091
mtr_top,setup_slack_ns,0.170157
mtr_top,synth_cells,16438
mtr_top,timed_endpoints,48362
mtr_top,wire_length_um,531826

source flow/lib/flow.tcl
set clock_tree_built 1
open_stage clock $analysis_corners

# A route that overflows stops the stage here, with the congestion map beside it.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing

report_stage groute

save_stage groute

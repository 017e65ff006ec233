source flow/lib/flow.tcl
set clock_tree_built 1
open_stage groute $analysis_corners

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/route_drc.rpt
save_stage route

extract_for_timing $build/route.spef
report_stage route

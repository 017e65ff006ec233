source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
open_scenes groute

filler_placement [concat $decap_masters $filler_masters]
global_connect
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/route_drc.rpt
save_stage route
write_def $build/route.def

extract_for_timing $build/route.spef
report_stage route
set report [open $build/route_clocks.txt w]
report_clocks $report
close $report

source flow/lib/flow.tcl
open_stage scan

# The placer judges congestion by global routes, so it gets the block's own layers.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density $place_density

# a buffer at every port that switches
# Ports under case analysis are passed over, so the test ports get theirs one by one.
buffer_ports -inputs -outputs
if {[info exists test_ports]} {
    foreach port $test_ports {
        insert_buffer -buffer_cell $port_buffer -net $port
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $build/place_ends.txt

# summary
set chip [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
set core [$chip getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $build/place.txt w]
puts $report [format "cells %d (taps and end caps aside)" $cells]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
    puts $report [format "threshold %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

run_hook place

save_stage place
write_def $build/place.def

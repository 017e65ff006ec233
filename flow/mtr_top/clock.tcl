source flow/lib/flow.tcl
open_stage place

# trees
# core_clk enters at the inner corner, which is the middle of the L, and reaches the eight
# partitions' clock pins through the spine; their own trees count as the pins' insertion
# delay. Of the 100 ps of skew through the hierarchy a partition keeps 60 ps, so this tree,
# trunk and the top's registers together, is held to 40 ps. The slew aim leaves room for the
# kit's 60 ps at the typical corner.
clock_tree_synthesis -max_skew 40 -max_slew 60
set_propagated_clock [all_clocks]

# timing against the tree
# The port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
estimate_parasitics -placement

# trunk to the partitions
# The partitions are one hardened block, so their own trees add the same delay behind each
# pin. An arrival is taken midway between its early and late value.
set report [open $build/clock.txt w]
set arrivals {}
foreach link {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_link$link/core_clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    dict set arrivals $link $arrival
    puts $report [format "u_link%d core_clk at %.1f ps" $link $arrival]
}
set times [dict values $arrivals]
puts $report [format "partition clock pins within %.1f ps" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
puts $report [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_clock_skew > $build/clock_skew.txt

run_hook clock

save_stage clock
write_def $build/clock.def

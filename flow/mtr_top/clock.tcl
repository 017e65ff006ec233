source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
open_scenes $::env(CLOCK_FROM) 0

# trees
# The partitions' clock pins are sinks of the core_clk tree like the registers, each with the
# insertion delay of the partition's timing view, so the trunk reaches the pins that much
# earlier than the top's own registers.
clock_tree_synthesis -max_skew $tree_skew -max_slew $clock_slew -distance_between_buffers $clock_repeater_distance
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# trunk to the partitions
# Where the pins still spread over the trunk's share at either corner, the pin that is earliest
# over both corners gets a small buffer ahead of it, for as long as the wider spread shrinks.
set mode [lindex $scene_modes 0]
proc trunk_arrivals {} {
    global mode analysis_corners
    lmap corner $analysis_corners {partition_arrivals ${mode}_$corner}
}

proc trunk_spread {corners} {
    tcl::mathfunc::max {*}[lmap arrivals $corners {spread $arrivals}]
}

set arrivals [trunk_arrivals]
set pads {}
while {[trunk_spread $arrivals] > $trunk_skew && [llength $pads] < 2 * $partition_count} {
    set scores {}
    for {set link 0} {$link < $partition_count} {incr link} {
        set score 0.0
        foreach corner $arrivals {
            set score [expr {$score + [dict get $corner $link] - [tcl::mathfunc::max {*}[dict values $corner]]}]
        }
        lappend scores $link $score
    }
    set early [lindex [lsort -real -stride 2 -index 1 $scores] 0]
    lassign [[[ord::get_db_block] findITerm u_link$early/core_clk] getAvgXY] - x y
    set pad [insert_buffer -buffer_cell $trunk_pad -load_pins [get_pins u_link$early/core_clk] \
        -location [list [microns $x] [expr {[microns $y] + 1.0}]] -buffer_name trunk_pad -net_name trunk_pad]
    estimate_parasitics -placement
    set padded [trunk_arrivals]
    if {[trunk_spread $padded] >= [trunk_spread $arrivals]} {
        remove_buffers $pad
        estimate_parasitics -placement
        break
    }
    lappend pads $pad
    set arrivals $padded
}
set trunk_before_repair [lmap corner $arrivals {format %.1f [spread $corner]}]

# cfg_clk at the core registers' latency
# In shift and capture the tester drives both clocks from one source, and every path between
# them is timed. The cfg_clk tree is therefore delayed at its root towards the latency of the
# core_clk registers, for as long as the larger gap of the two corners shrinks; without that
# each cfg-to-core path would need hold cells for the whole difference.
set core_latency [lmap corner $analysis_corners {mean_latency core_clk ${mode}_$corner}]
proc latency_gap {} {
    global mode analysis_corners core_latency
    set gaps [lmap corner $analysis_corners core $core_latency {
        expr {abs($core - [mean_latency cfg_clk ${mode}_$corner])}
    }]
    tcl::mathfunc::max {*}$gaps
}

set root [get_nets -of_objects [get_ports cfg_clk]]
set delays {}
set gap [latency_gap]
while {[llength $delays] < 40} {
    set delay [insert_buffer -buffer_cell $latency_buffer -net $root -buffer_name cfg_delay -net_name cfg_delay]
    estimate_parasitics -placement
    set next [latency_gap]
    if {$next >= $gap} {
        remove_buffers $delay
        estimate_parasitics -placement
        break
    }
    lappend delays $delay
    set gap $next
}
detailed_placement

# timing against the tree
# The port budgets count from the mean arrival of the tree, so the constraints are read again.
read_modes
estimate_parasitics -placement
repair_limits
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement

report_stage clock
set report [open $build/clock_clocks.txt w]
puts $report "trunk pads [llength $pads], cfg_clk delay buffers [llength $delays]"
puts $report "partition clock pins within $trunk_before_repair ps ($analysis_corners) ahead of timing repair"
report_clocks $report
close $report

run_hook clock

save_stage clock
write_def $build/clock.def

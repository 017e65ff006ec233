source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
set stage $::env(LINKS_STAGE)
open_scenes $stage

# parasitics of the stage
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -global_routing
}

# message inputs of each link at the top
# The ports reach the partitions unregistered, so every path from a link's ports ends at that
# partition's own setup and hold arcs.
set report [open $build/${stage}_links.txt w]
puts $report [format "%-6s %-10s %10s %10s %8s %8s" link scene "setup ps" "hold ps" repeaters "reach um"]
for {set link 0} {$link < $partition_count} {incr link} {
    set ports [get_ports [list msg${link}_req_valid* msg${link}_req_data* msg${link}_rsp_valid* msg${link}_rsp_data*]]
    foreach scene [sta::scenes] {
        set worst {}
        foreach side {max min} {
            set paths [find_timing_paths -from $ports -path_delay $side -scene $scene -group_path_count 1]
            if {![llength $paths]} {
                error "no timed path from link $link's message ports in [$scene name]"
            }
            lappend worst [sta::time_sta_ui [[lindex $paths 0] slack]]
        }
        set path [lindex [find_timing_paths -from $ports -path_delay max -scene $scene -group_path_count 1] 0]
        set repeaters 0
        set pins [lmap point [$path points] {$point pin}]
        foreach pin $pins {
            if {![$pin is_top_level_port] && [$pin is_driver]} {
                incr repeaters
            }
        }
        set start [lindex $pins 0]
        set end [$path pin]
        lassign [[[ord::get_db_block] findBTerm [get_full_name $start]] getFirstPinLocation] - sx sy
        lassign [[[ord::get_db_block] findITerm [get_full_name $end]] getAvgXY] - ex ey
        puts $report [format "%-6d %-10s %10.1f %10.1f %8d %8.1f" $link [$scene name] {*}$worst $repeaters \
            [expr {abs([microns $ex] - [microns $sx]) + abs([microns $ey] - [microns $sy])}]]
    }
}
close $report

# the longest route, link 1's, in full
report_checks -from [get_ports {msg1_req_valid* msg1_req_data* msg1_rsp_valid* msg1_rsp_data*}] -path_delay max \
    -fields {slew cap fanout} -digits 1 > $build/${stage}_link1_path.txt

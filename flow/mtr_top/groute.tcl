source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
open_scenes clock

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# regions of the L
set chip [ord::get_db_block]
proc span {link} {
    set box [[[ord::get_db_block] findInst u_link$link] getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $edge}
}
foreach point [[$chip getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [[$chip getDieArea] xMax] && $y > 0 && $y < [[$chip getDieArea] yMax]} {
        set notch_x [microns $x]
        set notch_y [microns $y]
    }
}
lassign [span 2] west_edge south_edge - south_top
lassign [span 0] - north_bottom - north_top
lassign [span 1] - - hub_west -
lassign [span 7] - - east_edge -

proc region {x y} {
    global partition_count west_edge south_edge south_top north_bottom north_top hub_west east_edge notch_x notch_y
    for {set link 0} {$link < $partition_count} {incr link} {
        lassign [span $link] left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return "over the partitions"
        }
    }
    if {$x >= $notch_x && $y > $south_top} {
        return "notch strip"
    }
    if {$y > $south_top && $y < $north_bottom} {
        return spine
    }
    if {$y >= $north_bottom && $x >= $hub_west} {
        return hub
    }
    if {$y > $north_top} {
        return "north strip"
    }
    if {$y < $south_edge} {
        return "south strip"
    }
    if {$x < $west_edge || $x > $east_edge} {
        return "side strips"
    }
    return channels
}

# overflow of one congestion map, in tracks, by region
proc overflow_by_region {map} {
    set found {}
    set file [open $map]
    while {[gets $file line] >= 0} {
        regexp {congestion:(\d+)} $line -> over
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            dict incr found [region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $over
        }
    }
    close $file
    return $found
}

# congestion first
# Each round of the route leaves its map, so that the crowded regions are known before the
# routes are taken on, also when the route ends without overflow.
file delete {*}[glob -nocomplain $build/groute_congestion*.rpt]
set failed [catch {
    global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt \
        -congestion_report_iter_step 1
} message]
set maps [lsort -dictionary [glob -nocomplain $build/groute_congestion-*.rpt]]
set report [open $build/groute_congestion.txt w]
foreach map [concat [lrange $maps 0 0] [lrange $maps end end] [glob -nocomplain $build/groute_congestion.rpt]] {
    puts $report "[file tail $map]:"
    dict for {name over} [overflow_by_region $map] {
        puts $report [format "  %-20s %6d tracks over" $name $over]
    }
}
puts $report [expr {$failed ? "overflow left: $message" : "no overflow after [llength $maps] rounds"}]
close $report
if {$failed} {
    error $message
}
estimate_parasitics -global_routing

# drivers of wires across a partition
# No message wire crosses a partition any more, but a few other top wires still do. No
# repeater fits over a partition, and sign-off reads the far end of such a wire slower than the
# flow does (140 ps against 91 ps for a valid bit that crossed link 2 in release 1.0, on the
# same parasitics), so every buffer that drives one is set to the strongest size, and kept there.
# The setup repair comes between two passes, so that it buffers around the strong drivers
# and the wires it splits get one too.
# Sign-off's extraction also lumps the coupling of such a wire at its far end. Message wires
# that ran side by side over link 2 had 40 of 48 fF of coupling to their two neighbours, and the
# far end read 172 ps against 125 ps in the flow, so each crossing wire is routed at twice the
# spacing on the upper layers.
create_ndr -name crossing_spacing -spacing {M5:M7 *2}
set crossing {}
proc strengthen_crossings {} {
    global crossing crossing_buffer partition_count
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $crossing} {
            continue
        }
        set places {}
        set driver NULL
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend places [microns $x] [microns $y]
            }
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUFx|HB)\w+_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> - flavour]} {
            continue
        }
        for {set link 0} {$link < $partition_count} {incr link} {
            lassign [span $link] left bottom right top
            set below 0
            set above 0
            foreach {x y} $places {
                if {$x > $left && $x < $right} {
                    incr below [expr {$y < $bottom}]
                    incr above [expr {$y > $top}]
                }
            }
            if {$below && $above} {
                replace_cell [$driver getName] ${crossing_buffer}_$flavour
                set_dont_touch [get_cells [$driver getName]]
                assign_ndr -ndr crossing_spacing -net [$net getName]
                lappend crossing [$net getName]
                break
            }
        }
    }
}

# repair on the global routes
global_route -start_incremental
strengthen_crossings
repair_limits
repair_setup $setup_margin
strengthen_crossings
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing

report_stage groute
set report [open $build/groute_clocks.txt w]
report_clocks $report
close $report
set report [open $build/groute_crossing.txt w]
puts $report "[llength $crossing] nets across a partition, driven by $crossing_buffer:"
puts $report [join $crossing \n]
close $report

save_stage groute

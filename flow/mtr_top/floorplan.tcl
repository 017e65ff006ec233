source flow/lib/flow.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $block
read_constraints

proc snap_up {value} {
    global snap
    expr {ceil($value / $snap - 1e-9) * $snap}
}

proc snap_down {value} {
    global snap
    expr {floor($value / $snap + 1e-9) * $snap}
}

# partition outline and its pins
set db [ord::get_db]
set master [$db findMaster $partition]
set slot_width [microns [$master getWidth]]
set slot_height [microns [$master getHeight]]
set north_pins 0
set south_pins 0
set scan_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[microns [[$mterm getBBox] yMin]] > $slot_height / 2} {
        incr north_pins
    } else {
        incr south_pins
    }
    if {[string match {scan_[io]*} [$mterm getName]]} {
        incr scan_pins
    }
}

# tracks that long wires may use, per micron across a strip or a channel
set tech [$db getTech]
set across_rows [expr {$track_use * (1 / [microns [[$tech findLayer M4] getPitch]] + 1 / [microns [[$tech findLayer M6] getPitch]])}]
set across_columns [expr {$track_use * (1 / [microns [[$tech findLayer M5] getPitch]] + 1 / [microns [[$tech findLayer M7] getPitch]])}]

# strips and channels from their wire counts
# The west strip carries link 0's message wires from its pins beside the partition down to the
# spine, and the south strip the chain wires of the south row. The north strip carries the north
# pins of links 0 and 1 to the hub, the notch strip those of links 5 to 7. At its west end the
# spine carries the message wires of links 0 and 1 and the north pins of link 2. Each partition
# sends half of its scan wires round its side to the die edge, so a channel carries one
# partition's worth.
set edge_strip [snap_up [expr {$south_pins / $across_rows + $macro_halo}]]
set north_strip [expr {2 * $north_pins / $across_rows + $macro_halo}]
set notch_strip [expr {3 * $north_pins / $across_rows + $macro_halo}]
set spine_least [expr {(2 * $south_pins + $north_pins) / $across_rows + 2 * $macro_halo}]
set channel [expr {2 * $macro_halo + $scan_pins / $across_columns}]
set slot_pitch [snap_up [expr {$slot_width + $channel}]]
set channel [expr {$slot_pitch - $slot_width}]
if {$channel > $channel_limit} {
    error "channels of $channel um are over $channel_limit um"
}

# outline
# The L's inner corner is the middle of its bounding box: in x halfway across the channel
# between links 4 and 5, in y so that the notch strip gets its wires. The spine is what is left
# between the rows.
set south_row $edge_strip
set notch_y [snap_up [expr {$south_row + $slot_height + $notch_strip}]]
set die_height [expr {2 * $notch_y}]
set north_row [snap_down [expr {$die_height - $north_strip - $slot_height}]]
set spine [expr {$north_row - $south_row - $slot_height}]
if {$spine < $spine_least} {
    error "the spine of $spine um is under the $spine_least um its wires need"
}
set west_column $edge_strip
set notch_x [expr {round(($west_column + 2.5 * $slot_pitch + $slot_width / 2) / $snap) * $snap}]
set die_width [expr {2 * $notch_x}]

set m $core_margin
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
        [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
        $m [expr {$die_height - $m}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# partitions
# Six slots by two rows, all in R0: links 0 and 1 north of the spine with the hub east of them,
# links 2 to 7 south of it.
set slots {0 {0 north} 1 {1 north} 2 {0 south} 3 {1 south} 4 {2 south} 5 {3 south} 6 {4 south} 7 {5 south}}
dict for {link slot} $slots {
    lassign $slot column row
    set x [expr {$west_column + $column * $slot_pitch}]
    set y [expr {$row eq "north" ? $north_row : $south_row}]
    place_macro -macro_name u_link$link -location [list $x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst u_link$link] setPlacementStatus FIRM
}

# wire strips
# The placer keeps the logic in the hub and the spine. The south strip, the north strip west of
# the hub and the channels carry wires, and take only the buffers that repair and the clock
# trunk set beside the partitions' pins, so their blockages are soft.
set hub_west [expr {$west_column + 2 * $slot_pitch - $macro_halo}]
set east_column [expr {$west_column + 5 * $slot_pitch + $slot_width}]
create_blockage -soft -region [list $m $m [expr {$die_width - $m}] [expr {$south_row + $slot_height}]]
create_blockage -soft -region [list $m $north_row $hub_west [expr {$die_height - $m}]]

set report [open $build/floorplan.txt w]
puts $report [format "partition %.2f x %.2f um, %d pins north, %d south, %d scan" $slot_width $slot_height $north_pins $south_pins $scan_pins]
puts $report [format "wires per um: %.1f across a strip, %.1f across a channel" $across_rows $across_columns]
puts $report [format "die %.2f x %.2f um, inner corner at (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
puts $report [format "edge strips %.2f um (east %.2f), north strip %.2f um, notch strip %.2f um, spine %.2f um (least %.1f)" \
    $edge_strip [expr {$die_width - $east_column}] [expr {$die_height - $north_row - $slot_height}] \
    [expr {$notch_y - $south_row - $slot_height}] $spine $spine_least]
puts $report [format "slot pitch %.2f um, channel %.2f um" $slot_pitch $channel]
puts $report [format "die area %.0f um2" [expr {0.75 * $die_width * $die_height}]]
close $report

save_stage floorplan

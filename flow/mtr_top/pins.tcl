source flow/lib/flow.tcl
open_stage grid

set block [ord::get_db_block]
set die [$block getDieArea]

proc bits {name first last} {
    set found {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend found "$name\[$i\]"
    }
    return $found
}

proc span {link} {
    set box [[[ord::get_db_block] findInst u_link$link] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# inner corner of the L
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set notch_x [microns $x]
        set notch_y [microns $y]
    }
}

# pin places along an edge, at every second track of the edge's pin layer
proc places {length layer} {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    expr {int(floor($length / (2 * $pitch) + 1e-9))}
}

proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_full_name $port]
        }
    }
    return $found
}

proc message_pins {link} {
    ports [list msg${link}_req_valid\[*\] msg${link}_req_data\[*\] msg${link}_rsp_valid\[*\] msg${link}_rsp_data\[*\]]
}

proc need_places {what pins length layer} {
    set count [llength $pins]
    set free [places $length $layer]
    if {$count == 0 || $count > $free} {
        error [format "%s: %d pins in %d places along %.2f um of %s" $what $count $free $length $layer]
    }
    puts [format "%s: %d pins in %d places along %.2f um of %s" $what $count $free $length $layer]
}

# messages
# Link 1 and the TAP enter on the west edge level with the spine. Link 0's pins stand on the
# same edge beside its own partition, from the spine up, because M4 has too few places level
# with the spine for both links. Links 2 to 7 enter on the south edge under their partitions.
# Link 1 takes the south part of the spine's height, so that its wires run east below link 0's,
# which turn out of the west strip along the spine's north side.
lassign [span 2] - - - south_top
lassign [span 0] - north_bottom - north_top
set tap_pins [ports {tck tms tdi tdo tdo_en trst_n bsr_capture bsr_shift bsr_update bsr_extest bsr_tdo}]
need_places "west edge level with the spine" [concat [message_pins 1] $tap_pins] [expr {$north_bottom - $south_top}] \
    $pin_layers_horizontal
set link1_top [expr {$south_top + $link1_pin_share * ($north_bottom - $south_top)}]
need_places "west edge level with the spine, link 1" [message_pins 1] [expr {$link1_top - $south_top}] $pin_layers_horizontal
need_places "west edge level with the spine, TAP" $tap_pins [expr {$north_bottom - $link1_top}] $pin_layers_horizontal
set_io_pin_constraint -pin_names [message_pins 1] -region left:$south_top-$link1_top -group
need_places "west edge beside link 0" [message_pins 0] [expr {$north_top - $north_bottom}] $pin_layers_horizontal
set_io_pin_constraint -pin_names [message_pins 0] -region left:$north_bottom-$north_top -group
foreach link {2 3 4 5 6 7} {
    lassign [span $link] west - east -
    need_places "south edge under link $link" [message_pins $link] [expr {$east - $west}] $pin_layers_vertical
    set_io_pin_constraint -pin_names [message_pins $link] -region bottom:$west-$east -group
}

# partition scan chains beside their partitions, on the die edge that the partition faces
foreach link {0 1 2 3 4 5 6 7} {
    lassign [span $link] west - east -
    set edge [expr {$link in {0 1} ? "top" : "bottom"}]
    set chains [concat [bits link_scan_in [expr {16 * $link}] [expr {16 * $link + 15}]] \
        [bits link_scan_out [expr {16 * $link}] [expr {16 * $link + 15}]]]
    set_io_pin_constraint -pin_names $chains -region $edge:$west-$east
}

# tap and the pad ring's boundary register controls on the west edge, level with the spine
set_io_pin_constraint -pin_names $tap_pins -region left:$link1_top-$north_bottom

# top scan chains on the north edge above the hub
lassign [span 1] - - hub_west -
set_io_pin_constraint -pin_names [concat scan_en test_mode [bits scan_in 0 7] [bits scan_out 0 7]] \
    -region top:$hub_west-$notch_x

# notch edges
# place_pins leaves the inner edges of the L alone, so these pins are set one by one, on every
# fourth track. Clocks and resets sit at the inner corner where the trunk starts, the record
# stream beside the hub, and the time base and the register port on the notch's south edge.
# The router takes the notch for an obstruction and flags a pin one track from it, so each pin
# stops two tracks short of its edge.
set track 0.048
set pitch [expr {4 * $track}]
set depth 0.084
set inset [expr {2 * $track}]
set y [expr {(ceil(($notch_y + 4.0) / $track) * $track) + 0.012}]
foreach pin [concat core_clk cfg_clk core_rst_n cfg_rst_n rec_valid rec_ready [bits rec_data 0 127]] {
    place_pin -pin_name $pin -layer $pin_layers_horizontal -location [list [expr {$notch_x - $inset - $depth / 2}] $y] \
        -pin_size [list $depth 0.024]
    set y [expr {$y + $pitch}]
}
set x [expr {(ceil(($notch_x + 4.0) / $track) * $track) + 0.012}]
foreach pin [concat [bits time_in 0 47] reg_req reg_we reg_ack [bits reg_addr 0 15] [bits reg_wdata 0 31] [bits reg_rdata 0 31]] {
    place_pin -pin_name $pin -layer $pin_layers_vertical -location [list $x [expr {$notch_y - $inset - $depth / 2}]] \
        -pin_size [list 0.024 $depth]
    set x [expr {$x + $pitch}]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage pins

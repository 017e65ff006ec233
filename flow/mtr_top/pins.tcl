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

# messages
# Link 0 enters on the west edge level with the spine, links 1, 2 and 4 to 7 on the south edge
# under their partitions. Link 2 keeps the west half of its slot.
lassign [span 1] - - - south_top
lassign [span 0] - north_bottom - -
set_io_pin_constraint -pin_names [concat msg0_req_valid\[*\] msg0_req_data\[*\] msg0_rsp_valid\[*\] msg0_rsp_data\[*\]] \
    -region left:$south_top-$north_bottom -group
foreach link {1 2 4 5 6 7} {
    lassign [span $link] west - east -
    if {$link == 2} {
        set east [expr {($west + $east) / 2}]
    }
    set_io_pin_constraint -pin_names [list msg${link}_req_valid\[*\] msg${link}_req_data\[*\] msg${link}_rsp_valid\[*\] msg${link}_rsp_data\[*\]] \
        -region bottom:$west-$east -group
}

# Link 3 enters in the east half of link 2's slot, on M7 and one pin per track, and its wires
# rise straight over link 2, which leaves M7 to the top. The pins follow the partition's pin
# order, the used bits of each slot first and the unread stamp and reserved bits last.
set used {}
set unread {}
foreach kind {req rsp} {
    foreach slot {0 1} {
        set low [expr {96 * $slot}]
        lappend used msg3_${kind}_valid\[$slot\] {*}[bits msg3_${kind}_data [expr {$low + 8}] [expr {$low + 79}]]
        lappend unread {*}[bits msg3_${kind}_data $low [expr {$low + 7}]] {*}[bits msg3_${kind}_data [expr {$low + 80}] [expr {$low + 95}]]
    }
}
lassign [span 2] west - east -
set m7_pitch [microns [[[ord::get_db_tech] findLayer M7] getPitch]]
set m7_offset 0.016
set x [expr {ceil((($west + $east) / 2 - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
foreach pin [concat $used $unread] {
    place_pin -pin_name $pin -layer M7 -location [list $x 0.042] -pin_size {0.032 0.084}
    set x [expr {$x + $m7_pitch}]
}

# partition scan chains beside their partitions, on the die edge that the partition faces
foreach link {0 1 2 3 4 5 6 7} {
    lassign [span $link] west - east -
    set edge [expr {$link in {0 3} ? "top" : "bottom"}]
    set chains [concat [bits link_scan_in [expr {16 * $link}] [expr {16 * $link + 15}]] \
        [bits link_scan_out [expr {16 * $link}] [expr {16 * $link + 15}]]]
    set_io_pin_constraint -pin_names $chains -region $edge:$west-$east
}

# tap and the pad ring's boundary register controls on the west edge, level with the spine
set_io_pin_constraint -pin_names {tck tms tdi tdo tdo_en trst_n bsr_capture bsr_shift bsr_update \
    bsr_extest bsr_tdo} -region left:$south_top-$north_bottom

# top scan chains on the north edge above the hub
lassign [span 3] - - hub_west -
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

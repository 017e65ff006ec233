source flow/lib/flow.tcl
open_stage grid

set core [[ord::get_db_block] getCoreArea]
set column_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set inner_left [expr {[microns [$core xMin]] + $column_width + $macro_halo}]
set inner_right [expr {[microns [$core xMax]] - $column_width - $macro_halo}]
set between_columns "[format %.3f $inner_left]-[format %.3f $inner_right]"

proc bits {name first last} {
    set found {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend found "$name\[$i\]"
    }
    return $found
}

# messages on the south edge between the bank columns, in slot order from west to east:
# request 0 and 1, then response 0 and 1, each with its valid bit ahead of its data
set messages {}
foreach kind {req rsp} {
    foreach slot {0 1} {
        lappend messages "${kind}_valid\[$slot\]"
        lappend messages {*}[bits ${kind}_data [expr {72 * $slot}] [expr {72 * $slot + 71}]]
    }
}
set_io_pin_constraint -pin_names $messages -region bottom:$between_columns -group -order
set_io_pin_constraint -pin_names [bits scan_in 0 15] -region bottom:* -group -order

# everything that leaves for the top's hub or comes from it on the north edge, the clock in the middle
set north [concat \
    [bits time_now 0 31] \
    rb_req rb_we [bits rb_addr 0 8] [bits rb_wdata 0 31] rb_ack [bits rb_rdata 0 31] \
    [bits viol_inc 0 11] \
    core_rst_n core_clk link_hold [bits link_id 0 2] \
    rec_valid [bits rec_data 0 63] rec_ready \
    bist_mode bist_we bist_re bist_data bist_clear [bits bist_addr 0 6] bist_res_shift bist_res_out \
    scan_en test_mode [bits scan_out 0 15]]
set_io_pin_constraint -pin_names $north -region top:* -group -order

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage pins

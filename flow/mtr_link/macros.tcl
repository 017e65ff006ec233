source flow/lib/flow.tcl
open_stage floorplan

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro has all its signal pins on its west edge. The west column is mirrored, so that
# both columns face the logic between them.
proc place_in_column {inst side y} {
    global left right
    if {$side eq "west"} {
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY -exact
    } else {
        set x [expr {$right - [microns [[$inst getMaster] getWidth]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    }
}

# table banks from the south (input) end, the lower half west and the upper half east
set banks [macros_of fakeregfile_128x64 {g_bank}]
set per_column [expr {[llength $banks] / 2}]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
foreach macro $banks {
    regexp {g_bank\\?\[(\d+)} [$macro getName] -> bank
    set side [expr {$bank < $per_column ? "west" : "east"}]
    place_in_column $macro $side [expr {$bottom + $bank % $per_column * $bank_height}]
}

# histograms close the columns at the north (output) end
foreach macro [macros_of fakeregfile_64x64 {g_hist}] {
    regexp {g_hist\\?\[(\d+)} [$macro getName] -> lane
    set side [expr {$lane == 0 ? "west" : "east"}]
    place_in_column $macro $side [expr {$bottom + $per_column * $bank_height}]
}

# record FIFO upright in the middle of the north edge, pins to the west
set fifo [lindex [macros_of fakeregfile_64x64 {u_fifo}] 0]
set fifo_width [microns [[$fifo getMaster] getWidth]]
set fifo_height [microns [[$fifo getMaster] getHeight]]
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
set x [expr {$left + round(($right - $left - $fifo_width) / 2 / $site_width) * $site_width}]
# Its foot steps down to a multiple of the core margin from the core's edge, as the columns'
# feet stand, because at the core's top edge its pins miss the M4 tracks and the router finds
# no way into them.
set y [expr {$bottom + floor(($top - $fifo_height - $bottom) / $core_margin + 1e-9) * $core_margin}]
place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation R0 -exact

# halos
# Cells keep clear of every macro by one halo, which leaves the macro pins room for their wires.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {max($left, [microns [$box xMin]] - $macro_halo)}] \
            [expr {max($bottom, [microns [$box yMin]] - $macro_halo)}] \
            [expr {min($right, [microns [$box xMax]] + $macro_halo)}] \
            [expr {min($top, [microns [$box yMax]] + $macro_halo)}]]
    }
}

save_stage macros

source flow/lib/flow.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_libraries
read_verilog $build/synth.v
link_design $block
read_constraints

# cell and macro area of the netlist
# Every flop is counted at the size of its scan twin, since the swap after the floorplan
# must not push the partition past its utilization.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$db findMaster [regsub {^DFF([HL])QNx} [[$inst getMaster] getName] {SDF\1x}]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# macro columns: half the table banks and one 64-word macro on each side
set banks [llength [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]]
set bank_height [microns [[$db findMaster fakeregfile_128x64] getHeight]]
set small_height [microns [[$db findMaster fakeregfile_64x64] getHeight]]
set column_height [expr {$banks / 2 * $bank_height + $small_height}]

# outline
# Height is twice the width unless the macro columns need more. Taps count as cells, at two
# end caps and one tap per tap distance in every row.
set tap [$db findMaster $tap_master]
set site_width [microns [[$tap getSite] getWidth]]
set row_height [microns [[$tap getSite] getHeight]]
set tap_width [microns [$tap getWidth]]
set tap_area 0.0
foreach pass {1 2 3} {
    set core_area [expr {(($cell_area + $tap_area) * (1 + $placement_growth) + $macro_area) / $utilization}]
    set height [expr {max(sqrt($aspect * $core_area), $column_height)}]
    set height [expr {ceil($height / $row_height) * $row_height}]
    set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
    set tap_area [expr {$height / $row_height * (2 + $width / $tap_distance) * $tap_width * $row_height}]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $kit/openRoad/make_tracks.tcl

set report [open $build/floorplan.txt w]
puts $report [format "cells %d" [llength [get_cells *]]]
puts $report [format "cell area %.1f um2 (flops as scan flops)" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "tap area %.1f um2 (estimate)" $tap_area]
puts $report [format "core %.3f x %.3f um, %.1f um2, height/width %.2f" $width $height [expr {$width * $height}] [expr {$height / $width}]]
puts $report [format "utilization %.1f%% of synthesis, %.1f%% with what placement adds" \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}] \
    [expr {100 * (($cell_area + $tap_area) * (1 + $placement_growth) + $macro_area) / ($width * $height)}]]
close $report

save_stage floorplan

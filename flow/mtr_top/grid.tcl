source flow/lib/flow.tcl
open_stage floorplan

# taps
# Row pieces in the channels and beside the partitions are under the short row width and get
# no tap, so they are dropped.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 and M6 serve the hub and the spine as in the partition. M7 runs over the whole L and meets
# the partitions' M6 supply pins. The bumps feed a pair of M9 straps (and M8 across them) every
# bump pitch, so that each bump stands over a strap of its own net.
set core [[ord::get_db_block] getCoreArea]
set bump_strap 1.6
set pair_offset [expr {($bump_pitch - 2 * $bump_strap) / 2}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap -spacing $bump_strap -pitch $bump_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap -spacing $bump_strap -pitch $bump_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# denser cut pitches break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# Bumps stand at the bump pitch over the whole L, VDD and VSS alternating in both directions.
# Each one feeds the M9 strap of its net beneath it along the length of its pad, so the list of
# signoff's power sources holds a row of points on the strap for every bump; a single point
# would crowd a bump's whole current into one spot of the thin M9.
set block [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
            }
        }
    }
}
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
for {set column 0} {$x0 + ($column + 0.5) * $bump_pitch < [microns [$core xMax]]} {incr column} {
    for {set row 0} {$y0 + ($row + 0.5) * $bump_pitch < [microns [$core yMax]]} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * $bump_pitch}]
        set y [expr {$y0 + ($row + 0.5) * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach strap [dict get $straps $net] {
            lassign $strap left bottom right top
            if {abs(($left + $right) / 2 - $x) < 2 * $bump_strap && $bottom <= $y && $y <= $top} {
                for {set along [expr {-$bump_pad / 2}]} {$along <= $bump_pad / 2} {set along [expr {$along + $bump_point_step}]} {
                    if {$bottom <= $y + $along && $y + $along <= $top} {
                        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $along}]]
                    }
                }
                dict incr bumps $net
                break
            }
        }
    }
}
set listing [open $build/power_sources.toml w]
puts $listing "# bump feed points of the top's grid, written by the grid step"
puts $listing "\[power.sources\]"
dict for {net points} $sources {
    puts $listing "$net = \[[join $points {, }]\]"
}
close $listing

set report [open $build/grid.txt w]
dict for {net points} $sources {
    puts $report [format "%s bumps %d, feed points %d" $net [dict get $bumps $net] [llength $points]]
}
close $report

save_stage grid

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
# the partitions' M6 supply pins. Nearly all current is the partitions', so M8 and M9 are close
# to planes: a VDD and a VSS strap every eighth of the bump pitch on M8 and M9, 2 um wide, the
# widest either layer allows. Every fourth M9 pair is centred under a column of bumps,
# so each bump's pad covers straps of its own net. A strap's offset is that of its centre line.
set core [[ord::get_db_block] getCoreArea]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5
# M7 pairs stand at an eighth of the partitions' pitch, and one pair is centred on each
# partition's vertical centre line: sign-off draws a partition's whole current from its M6
# supply pins along that line, and an M7 strap of each net there takes it up through V6 at
# once instead of along 5 um of the 0.288 um M6 pins (about 6 mV at 2 mA a pin).
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        lappend centres [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
}
set centres [lsort -real -unique $centres]
set slot_step [expr {[lindex $centres 1] - [lindex $centres 0]}]
foreach a $centres {
    set steps [expr {($a - [lindex $centres 0]) / $slot_step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "partition centre at $a um is off the slot pitch of $slot_step um"
    }
}
set strap_pitch_m7 [expr {$slot_step / $m7_straps_per_slot}]
set m7_strap 0.544
set m7_offset [expr {fmod([lindex $centres 0] - $m7_strap - [microns [$core xMin]], $strap_pitch_m7)}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing $m7_strap -pitch $strap_pitch_m7 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap -spacing $strap_gap -pitch [expr {$bump_pitch / 8}] -offset $m8_strap
set m9_pitch [expr {$bump_pitch / 8}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap -spacing $strap_gap -pitch $m9_pitch \
    -offset [expr {fmod($bump_pitch / 2 - ($m9_strap + $strap_gap) / 2, $m9_pitch)}]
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
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set notch_x [microns $x]
        set notch_y [microns $y]
    }
}
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set pads {VDD {} VSS {}}
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
for {set column 0} {$x0 + ($column + 0.5) * $bump_pitch < [microns [$core xMax]]} {incr column} {
    for {set row 0} {$y0 + ($row + 0.5) * $bump_pitch < [microns [$core yMax]]} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * $bump_pitch}]
        set y [expr {$y0 + ($row + 0.5) * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        if {$x > $notch_x && $y > $notch_y} {
            continue
        }
        foreach strap [dict get $straps $net] {
            lassign $strap left bottom right top
            if {abs(($left + $right) / 2 - $x) < $bump_pad / 2 && $bottom <= $y && $y <= $top} {
                for {set along [expr {-$bump_pad / 2}]} {$along <= $bump_pad / 2} {set along [expr {$along + $bump_point_step}]} {
                    if {$bottom <= $y + $along && $y + $along <= $top} {
                        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $along}]]
                    }
                }
                dict lappend pads $net [list $left [expr {max($bottom, $y - $bump_pad / 2)}] $right [expr {min($top, $y + $bump_pad / 2)}]]
                set fed 1
            }
        }
        if {[info exists fed]} {
            dict incr bumps $net
        }
        if {![info exists fed]} {
            error [format "no M9 strap of %s under the bump at (%.2f, %.2f)" $net $x $y]
        }
        unset fed
    }
}
# supply pins
# Each bump's pad is a pin of its net on M9, over the strap beneath it, so that the grid has
# terminals where the bumps stand. pdngen's own pins where straps meet the die edge go.
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term ne "NULL"} {
        odb::dbBTerm_destroy $term
    }
    set term [odb::dbBTerm_create [$block findNet $net] $net]
    $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    $term setSpecial
    foreach pad [dict get $pads $net] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] {*}[lmap edge $pad {dbu $edge}]
        $pin setPlacementStatus FIRM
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

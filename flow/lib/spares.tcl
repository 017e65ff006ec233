source flow/lib/flow.tcl
open_stage place

set chip [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$chip getRows] 0] getSite] getWidth]
set row_height [[[lindex [$chip getRows] 0] getSite] getHeight]
set halo [dbu $macro_halo]

# anchors
# A region's edges name the core, a block instance or the die's inner corner (for an L-shaped
# die, the corner of its cut-out that lies inside the bounding box).
set core [$chip getCoreArea]
set anchors [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set die_points [$chip getDieAreaPolygon]
set die_box [$chip getDieArea]
foreach point [$die_points getPoints] {
    lassign $point x y
    if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
        dict set anchors notch [list $x $y $x $y]
    }
}
set blocks {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set anchors [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc anchor {reference} {
    global anchors
    lassign $reference object side
    if {![dict exists $anchors $object]} {
        error "spare region edge names $object, which is neither the core, the notch nor a block"
    }
    set box [dict get $anchors $object]
    lindex $box [dict get {west 0 x 0 south 1 y 1 east 2 north 3} $side]
}

# regions, in the order a cell is told to one
set regions {}
foreach entry $spare_regions {
    lassign $entry name kind edges pitch
    lappend regions [list $name $kind [lmap edge $edges {anchor $edge}] [dbu $pitch]]
}

proc region_of {x y} {
    global regions
    foreach region $regions {
        lassign [lindex $region 2] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return [lindex $region 0]
        }
    }
    return ""
}

# obstacles
# Clusters keep clear of every block and its halo, of hard blockages and of the cells that
# are already fixed (taps and end caps, and the clusters placed before).
set barriers $blocks
foreach blockage [$chip getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend barriers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set obstacles $barriers
foreach inst [$chip getInsts] {
    if {[$inst isFixed]} {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# the rows nearest a height and their free stretches within a region's x range
proc rows_at {y} {
    global chip
    set best ""
    foreach row [$chip getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$box yMin]]
        }
    }
    set found {}
    foreach row [$chip getRows] {
        if {[[$row getBBox] yMin] == [lindex $best 1]} {
            lappend found $row
        }
    }
    return $found
}

proc free_stretches {rows x0 x1 {kind obstacles}} {
    upvar #0 $kind obstacles
    set all {}
    foreach row $rows {
        set box [$row getBBox]
        set low [expr {max($x0, [$box xMin])}]
        set high [expr {min($x1, [$box xMax])}]
        if {$high <= $low} {
            continue
        }
        set stretches [list [list $low $high]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} {
                continue
            }
            set next {}
            foreach stretch $stretches {
                lassign $stretch a b
                if {$ox1 <= $a || $ox0 >= $b} {
                    lappend next $stretch
                    continue
                }
                if {$ox0 > $a} {
                    lappend next [list $a $ox0]
                }
                if {$ox1 < $b} {
                    lappend next [list $ox1 $b]
                }
            }
            set stretches $next
        }
        foreach stretch $stretches {
            lappend all [list $row {*}$stretch]
        }
    }
    return $all
}

# cluster contents
set flavour $spare_flavour
set comb_width 0
foreach {suffix cell} $spare_cells {
    incr comb_width [[$db findMaster ${cell}_$flavour] getWidth]
}
set flop_width [[$db findMaster ${spare_flop}_$flavour] getWidth]
set tck_width 0
if {[info exists spare_tck_flop]} {
    set tck_width [expr {2 * [[$db findMaster ${spare_tck_flop}_$flavour] getWidth]}]
}

# The cluster's west end snaps to the row's sites, nearest the target that fits in a stretch
# and lies wholly in its own region. The result is the row and x, or empty.
proc find_place {stretches target width region} {
    global site_width
    set best ""
    foreach stretch $stretches {
        lassign $stretch row a b
        set origin [[$row getBBox] xMin]
        set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
        set first [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double($b - $width - $origin) / $site_width)) * $site_width}]
        if {$last < $first} {
            continue
        }
        set x [expr {$origin + round(double($target - $width / 2 - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $first), $last)}]
        if {[region_of $x $y] ne $region || [region_of [expr {$x + $width - 1}] $y] ne $region} {
            continue
        }
        set distance [expr {abs($x + $width / 2 - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $x]
        }
    }
    lrange $best 1 end
}

# cluster sites
# Grid regions take bands a pitch apart. Each band's row is split by blocks and blockages
# into stretches, and each stretch gets clusters at most a pitch apart, so that a pocket
# between halos still holds one; taps and clusters already placed only move a cluster aside.
# Strips take one cluster a pitch along their centre line, without a flop.
set sites {}
foreach region $regions {
    lassign $region name kind box pitch
    lassign $box x0 y0 x1 y1
    if {$kind eq "channel"} {
        continue
    }
    if {$kind eq "strip"} {
        set upright [expr {$x1 - $x0 < $y1 - $y0}]
        set length [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
        set count [expr {int(ceil(double($length) / $pitch))}]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {($index + 0.5) * $length / $count}]
            if {$upright} {
                set y [expr {$y0 + $along}]
                set target [expr {($x0 + $x1) / 2}]
            } else {
                set y [expr {($y0 + $y1) / 2}]
                set target [expr {$x0 + $along}]
            }
            if {[region_of $target $y] ne $name} {
                continue
            }
            set place [find_place [free_stretches [rows_at $y] $x0 $x1] $target $comb_width $name]
            if {$place eq ""} {
                error "no room for a spare cluster in $name near ([microns $target], [microns $y])"
            }
            lassign $place row x
            lappend sites [list $name $kind $row $x 0]
            lappend obstacles [list $x [[$row getBBox] yMin] [expr {$x + $comb_width}] [[$row getBBox] yMax]]
        }
        continue
    }
    set bands [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    set width [expr {$comb_width + max($flop_width, $tck_width)}]
    for {set band 0} {$band < $bands} {incr band} {
        set rows [rows_at [expr {$y0 + ($band + 0.5) * ($y1 - $y0) / $bands}]]
        foreach stretch [free_stretches $rows $x0 $x1 barriers] {
            lassign $stretch row a b
            if {$b - $a < $width} {
                continue
            }
            set count [expr {int(ceil(double($b - $a) / $pitch))}]
            for {set index 0} {$index < $count} {incr index} {
                set target [expr {$a + ($index + 0.5) * ($b - $a) / $count}]
                set place [find_place [free_stretches [list $row] $a $b] $target $width $name]
                if {$place eq ""} {
                    continue
                }
                lassign $place row x
                lappend sites [list $name $kind $row $x 1]
                lappend obstacles [list $x [[$row getBBox] yMin] [expr {$x + $width}] [[$row getBBox] yMax]]
            }
        }
    }
}

# clocks of the flops
# A spare flop takes the clock root of the function flop nearest to it, and joins the clock
# net of the nearest ungated flop on that root, so that the tree balances it with them. The
# TAP's tck flops are never scanned, so the cluster nearest the TAP's flops swaps its scan flop
# for one tck flop of each edge.
proc trace_clock {pin} {
    set net [$pin getNet]
    set inverted 0
    set gated 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] $inverted $gated]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB\d)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$chip getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
        continue
    }
    set trace [trace_clock $clock]
    if {$trace eq ""} {
        continue
    }
    lassign $trace root inverted gated
    lappend flops [list $inst {*}[center $inst] $root $inverted $gated [expr {[$inst findITerm SI] ne "NULL"}]]
}

proc nearest {x y filter} {
    global flops
    set best ""
    foreach flop $flops {
        lassign $flop inst fx fy root inverted gated scanned
        if {![apply [list {root inverted gated scanned} $filter] $root $inverted $gated $scanned]} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $flop]
        }
    }
    lindex $best 1
}

set tap_site -1
if {[info exists spare_tap_pattern]} {
    set xs {}
    set ys {}
    foreach flop $flops {
        if {[regexp $spare_tap_pattern [[lindex $flop 0] getName]]} {
            lappend xs [lindex $flop 1]
            lappend ys [lindex $flop 2]
        }
    }
    set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set index 0
    foreach site $sites {
        lassign $site name kind row x with_flop
        if {$with_flop} {
            set distance [expr {abs($x - $tap_x) + abs([[$row getBBox] yMin] - $tap_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap_site $index
            }
        }
        incr index
    }
}

# insertion
# Every input of a cluster sits on its tie-low cell and no output is loaded. The combinational
# cells and the tie are kept from repair and resizing; the flops stay free, because the tree
# builder stops on a register it may not touch.
proc place_cell {name cell x row} {
    global chip db flavour
    set inst [odb::dbInst_create $chip [$db findMaster ${cell}_$flavour] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

set scan_enable_of [dict create]
set plan [open $build/spares.txt w]
puts $plan "# spare cells of $block, written by the spare insertion stage"
puts $plan "# region <name> <kind> <x0> <y0> <x1> <y1> <reach bar um, - for none>"
puts $plan "# cluster <index> <region> <x0> <y0> <x1> <y1>"
puts $plan "# spare <instance> <master> <cluster> <role> <clock> <edge> <x> <y> <orient>"
foreach region $regions entry $spare_regions {
    lassign $region name kind box
    set reach [lindex $entry 4]
    if {$kind eq "strip"} {
        lassign $box x0 y0 x1 y1
        set reach [format %.2f [expr {$reach + [microns [expr {min($x1 - $x0, $y1 - $y0)}]] / 2}]]
    }
    puts $plan [format "region %s %s %s %s" $name $kind [join [lmap value $box {format %.3f [microns $value]}] { }] $reach]
}

proc orient_name {orient} {
    dict get {R0 N MX FS R180 S MY FN} $orient
}

set counts [dict create]
set index 0
foreach site $sites {
    lassign $site name kind row x with_flop
    set y [[$row getBBox] yMin]
    set cells {}
    set tie_net [odb::dbNet_create $chip spare_${index}_tie_low]
    set cursor $x
    foreach {suffix cell} $spare_cells {
        set inst [place_cell spare_${index}_$suffix $cell $cursor $row]
        incr cursor [[$inst getMaster] getWidth]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $term connect $tie_net
            } elseif {[string match TIELO* $cell]} {
                $term connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend cells [list $inst [expr {[string match TIELO* $cell] ? "tie" : "comb"}] - -]
    }
    if {$with_flop} {
        lassign [list [expr {($cursor + $cursor + $flop_width) / 2}] [expr {$y + $row_height / 2}]] fx fy
        if {$index == $tap_site} {
            foreach {suffix edge} {tck_rise 0 tck_fall 1} {
                set join [nearest $fx $fy [format {expr {$root eq "%s" && $inverted == %d && !$gated && !$scanned}} $spare_tck_clock $edge]]
                if {$join eq ""} {
                    error "no ungated $spare_tck_clock flop of edge $edge to join"
                }
                set inst [place_cell spare_${index}_$suffix $spare_tck_flop $cursor $row]
                incr cursor [[$inst getMaster] getWidth]
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect [[[lindex $join 0] findITerm CLK] getNet]
                lappend cells [list $inst flop_unscanned $spare_tck_clock [expr {$edge ? "fall" : "rise"}]]
            }
        } else {
            set around [nearest $fx $fy {expr {$scanned}}]
            set root [lindex $around 3]
            set join [nearest $fx $fy [format {expr {$root eq "%s" && !$inverted && !$gated && $scanned}} $root]]
            if {$join eq ""} {
                error "no ungated $root flop to join near cluster $index"
            }
            set inst [place_cell spare_${index}_flop $spare_flop $cursor $row]
            incr cursor [[$inst getMaster] getWidth]
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [[[lindex $join 0] findITerm CLK] getNet]
            [$inst findITerm SE] connect [[[lindex $around 0] findITerm SE] getNet]
            lappend cells [list $inst flop $root rise]
        }
    }
    $tie_net setDoNotTouch 1
    puts $plan [format "cluster %d %s %.3f %.3f %.3f %.3f" $index $name [microns $x] [microns $y] [microns $cursor] \
        [microns [expr {$y + $row_height}]]]
    foreach entry $cells {
        lassign $entry inst role clock edge
        set location [$inst getLocation]
        puts $plan [format "spare %s %s %d %s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $index \
            $role $clock $edge [microns [lindex $location 0]] [microns [lindex $location 1]] [orient_name [$inst getOrient]]]
        dict incr counts "$name $role"
    }
    incr index
}
close $plan

# the function's cells make room
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set report [open $build/spares_summary.txt w]
set spare_area 0.0
set spare_cells_count 0
set function_area 0.0
set macro_area 0.0
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells_count
    } else {
        set function_area [expr {$function_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $report "clusters $index, spare cells $spare_cells_count, spare area [format %.2f $spare_area] um2"
dict for {key count} $counts {
    puts $report "$key $count"
}
puts $report [format "utilization %.2f%% of the function, %.2f%% with spares (cells, taps and macros over the core)" \
    [expr {100 * ($function_area + $macro_area) / $core_area}] \
    [expr {100 * ($function_area + $spare_area + $macro_area) / $core_area}]]
puts $report [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $report

save_stage spares
write_def $build/spares.def

source flow/lib/flow.tcl
open_stage spares

proc clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    }
    $output getNet
}

set chip [ord::get_db_block]

# scan flops by clock tree
# Flops are told apart by their clock port. The synchronizer wrappers name their first
# stage meta (sync_2ff) and stage1 (reset_sync).
set first_stage_pattern {(^|\.)(meta|stage1)(\[\d+\])?(\$|$)}
set by_root [dict create]
set place [dict create]
set first_stages {}
foreach inst [$chip getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "$name already has its scan input connected"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "the clock of $name does not trace to a port"
    }
    dict lappend by_root $root $inst
    dict set place $inst [center $inst]
    if {[regexp $first_stage_pattern [string map {\\ {}} $name]]} {
        lappend first_stages $inst
    }
}
set counted [lmap root [dict keys $by_root] {list [llength [dict get $by_root $root]] $root}]
set roots [lmap entry [lsort -integer -decreasing -index 0 $counted] {lindex $entry 1}]

# placement order
# Each clock tree is walked in a serpentine over stripes of its own bounding box. A stripe
# as high as sqrt(3 * area / flops) balances the step along a stripe against the height
# crossed within it. The largest tree goes first, so that a chain changes tree at most once
# when there are two.
set row_height [[[lindex [$chip getRows] 0] getSite] getHeight]
set order {}
set root_of [dict create]
foreach root $roots {
    set flops [dict get $by_root $root]
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [dict get $place $inst] x y
        lappend xs $x
        lappend ys $y
        dict set root_of $inst $root
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set span [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_low) * double([tcl::mathfunc::max {*}$ys] - $y_low))}]
    set stripe [expr {max($row_height, sqrt(3.0 * $span / [llength $flops]))}]
    set keyed {}
    foreach inst $flops {
        lassign [dict get $place $inst] x y
        set band [expr {int(($y - $y_low) / $stripe)}]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}] [$inst getName]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]] {
        lappend order [lindex $entry 0]
    }
}

# chains balanced within one flop
set total [llength $order]
if {$total < $scan_chains} {
    error "$total scan flops for $scan_chains chains"
}
set pieces {}
set start 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set size [expr {$total / $scan_chains + ($index < $total % $scan_chains)}]
    lappend pieces [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size
}

# pieces to ports
# Each piece takes the free port pair and direction that cost the least wire from scan_in
# to its first flop and from its last flop to scan_out, the cheapest pairing first.
set offers {}
for {set piece 0} {$piece < $scan_chains} {incr piece} {
    set flops [lindex $pieces $piece]
    set head [dict get $place [lindex $flops 0]]
    set tail [dict get $place [lindex $flops end]]
    for {set port 0} {$port < $scan_chains} {incr port} {
        set port_in [port_center "scan_in\[$port\]"]
        set port_out [port_center "scan_out\[$port\]"]
        lappend offers [list [expr {[distance $port_in $head] + [distance $tail $port_out]}] $piece $port 0]
        lappend offers [list [expr {[distance $port_in $tail] + [distance $head $port_out]}] $piece $port 1]
    }
}
set chains [dict create]
set placed_pieces {}
foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer cost piece port reversed
    if {$piece in $placed_pieces || [dict exists $chains $port]} {
        continue
    }
    set flops [lindex $pieces $piece]
    dict set chains $port [expr {$reversed ? [lreverse $flops] : $flops}]
    lappend placed_pieces $piece
}

# synchronizer first stages
# A first stage must hand its bit to a flop of its own clock. Ending a chain, or feeding a
# lockup latch, would give it a second load that the crossing checks reject, so it trades
# places with the nearest flop before it that can take the end.
dict for {port flops} $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        set ends [expr {$index == $last || [dict get $root_of [lindex $flops [expr {$index + 1}]]] ne [dict get $root_of $inst]}]
        if {!$ends || $inst ni $first_stages} {
            continue
        }
        set swap -1
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $flops $other]
            if {[dict get $root_of $candidate] ne [dict get $root_of $inst]} {
                break
            }
            if {$candidate ni $first_stages} {
                set swap $other
                break
            }
        }
        if {$swap < 0} {
            error "chain $port would end on the synchronizer stage [$inst getName]"
        }
        lset flops $index [lindex $flops $swap]
        lset flops $swap $inst
    }
    dict set chains $port $flops
}

# stitching
# Every flop passes its QN to the next scan input, so each flop inverts the bit it shifts.
# Where the clock tree changes, a low-transparent latch on the launching flop's clock net
# holds the bit through the high phase, so the capturing flop takes the old bit even when
# its clock arrives late. It adds no shift cycle.
set scan_enable [[$chip findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lockups {}
set wire 0
set list_file [open $build/chains.txt w]
puts $list_file "# scan chains of $block, in shift order from scan_in to scan_out"
puts $list_file "# chain <index> <input port> <output port> <flops> <lockup latches> <scan_out inverted>"
puts $list_file "# <position> <flop|lockup> <instance> <clock> <output inverted>"
puts $list_file "# A flop shifts out the complement of what it took in, a lockup latch passes it as it is,"
puts $list_file "# and a lockup latch adds no shift cycle."
for {set port 0} {$port < $scan_chains} {incr port} {
    set flops [dict get $chains $port]
    set input [[$chip findBTerm "scan_in\[$port\]"] getNet]
    set output_term [$chip findBTerm "scan_out\[$port\]"]
    set elements {}
    set inverted 0
    set previous ""
    set source $input
    set source_place [port_center "scan_in\[$port\]"]
    foreach inst $flops {
        set root [dict get $root_of $inst]
        if {$previous ne "" && [dict get $root_of $previous] ne $root} {
            set launch [dict get $root_of $previous]
            set latch [odb::dbInst_create $chip $latch_master scan_lockup_${port}_[llength $elements]]
            lassign [dict get $place $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $chip [$latch getName]_q]
            [$latch findITerm Q] connect $source
            lappend elements [list lockup [$latch getName] $launch $inverted]
            lappend lockups [$latch getName]
        }
        [$inst findITerm SI] connect $source
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            [$inst findITerm SE] connect $scan_enable
        }
        set wire [expr {$wire + [distance $source_place [dict get $place $inst]]}]
        set inverted [expr {!$inverted}]
        lappend elements [list flop [string map {\\ {}} [$inst getName]] $root $inverted]
        set source [output_net $inst]
        set source_place [dict get $place $inst]
        set previous $inst
    }

    # scan_out: the RTL's tie low gives way to the last flop
    set port_net [$output_term getNet]
    if {[llength [$port_net getITerms]] > 1} {
        error "scan_out\[$port\] has loads inside the block"
    }
    set driver [net_driver $port_net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^(BUF|HB\d)} $master]} {
        set cell [$driver getInst]
        set old [[$cell findITerm A] getNet]
        [$cell findITerm A] disconnect
        [$cell findITerm A] connect $source
        while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1
               && [[lindex [$old getITerms] 0] isOutputSignal]} {
            set cell [[lindex [$old getITerms] 0] getInst]
            set upstream [$cell findITerm A]
            set next [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $old
            set old $next
        }
    } else {
        if {[string match TIE* $master]} {
            odb::dbInst_destroy [$driver getInst]
        } elseif {$driver ne "NULL"} {
            error "scan_out\[$port\] is driven by [[$driver getInst] getName], not by a tie cell"
        }
        set buffer [odb::dbInst_create $chip $buffer_master scan_out_buffer_$port]
        lassign [dict get $place $previous] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $port_net
    }
    set wire [expr {$wire + [distance $source_place [port_center "scan_out\[$port\]"]]}]

    puts $list_file "chain $port scan_in\[$port\] scan_out\[$port\] [llength $flops] [expr {[llength $elements] - [llength $flops]}] $inverted"
    set position 0
    foreach element $elements {
        puts $list_file "$position [join $element { }]"
        incr position
    }
    dict set lengths $port [llength $flops]
}
close $list_file

global_connect
detailed_placement

set report [open $build/stitch.txt w]
puts $report "scan flops: $total on [llength $roots] clock trees ([join [lmap root $roots {format "%s %d" $root [llength [dict get $by_root $root]]}] {, }])"
puts $report "chains: $scan_chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops"
puts $report "lockup latches: [llength $lockups] [join $lockups { }]"
puts $report "synchronizer first stages: [llength $first_stages]"
puts $report [format "scan wire, point to point: %.0f um" [microns $wire]]
close $report

save_stage stitch
write_def $build/stitch.def

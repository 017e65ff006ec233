source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
open_scenes route

# Sign-off's extraction read the worst message path into link 3 about 10 ps slower than the
# flow's own (runs 011 and 012), so the routed layout is mended up to 15 ps of setup slack.
set eco_setup_margin 15
# Flat timing read scan paths between the top's registers 1.4 ps worse at FF than the flow
# did (release 1.1's first layout: +4.2 ps against +5.6 ps), so hold is mended up to 8 ps here.
set eco_hold_margin 8

# The route stage's extraction times the layout, since this session must not extract before
# the database is saved.
read_spef $build/route.spef
report_stage eco_before

# nothing to mend: the routed layout passes on unchanged
# Setup and hold under their margins count as misses too, since sign-off's extraction can read
# a few picoseconds worse.
set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $eco_setup_margin} {
        incr failing
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $eco_hold_margin} {
        incr failing
    }
}
if {$failing == 0} {
    file copy -force $build/route.odb $build/eco.odb
    file copy -force $build/route.spef $build/eco.spef
    set report [open $build/eco_nets.txt w]
    puts $report "nothing to mend, the routed layout is passed on"
    close $report
    exit
}

# cells and connections as routed
set chip [ord::get_db_block]
proc placed {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
    lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName]/[[$term getMTerm] getName]}]
}

set cells {}
foreach inst [$chip getInsts] {
    dict set cells [$inst getName] [placed $inst]
}
set connections {}
foreach net [$chip getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [pins_of $net]
    }
}

# repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_limits
repair_setup $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
filler_placement [concat $decap_masters $filler_masters]
global_connect

# A net whose pins changed, or whose cells moved or were resized, loses its wires and is
# routed again; every other wire stays as it is.
set touched {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [placed $inst]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
}
foreach net [$chip getNets] {
    if {![$net isSpecial] && (![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [pins_of $net])} {
        dict set touched $net 1
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/eco_drc.rpt

save_stage eco

set report [open $build/eco_nets.txt w]
puts $report "nets routed again: [dict size $touched]"
close $report
extract_for_timing $build/eco.spef
report_stage eco

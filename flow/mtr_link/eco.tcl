source flow/lib/flow.tcl
set clock_tree_built 1
open_stage route $analysis_corners

# The route stage's extraction times the layout, since this session must not extract before
# the database is saved.
read_spef $build/route.spef

# Hold counts as failing under its margin, which the extracted wires often eat into.
report_stage eco_before
set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0} {
        incr failing
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
        incr failing
    }
}

# nothing to mend: the layout passes on as it is
set report [open $build/eco_nets.txt w]
if {$failing == 0} {
    puts $report "nets routed again: 0"
    close $report
    save_stage eco
    file copy -force $build/route.spef $build/eco.spef
    report_stage eco
    exit
}

# Cells and connections as routed, so that the nets that the repair touches can be found.
set chip [ord::get_db_block]
set cells {}
foreach inst [$chip getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
    lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName]/[[$term getMTerm] getName]
    }]
}
set connections {}
foreach net [$chip getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [pins_of $net]
    }
}

# repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# A net whose pins changed, or whose cells moved or were resized, loses its wires and is
# routed again; every other wire stays as it is.
set touched {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                dict set touched [$term getNet] 1
            }
        }
    }
}
foreach net [$chip getNets] {
    if {![$net isSpecial] && (![dict exists $connections [$net getName]]
            || [dict get $connections [$net getName]] ne [pins_of $net])} {
        dict set touched $net 1
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/eco_drc.rpt

save_stage eco

puts $report "nets routed again: [dict size $touched]"
close $report
extract_for_timing $build/eco.spef
report_stage eco

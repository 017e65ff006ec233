source flow/lib/flow.tcl
set clock_tree_built 1
set base $::env(FLOW_BASE)
set gate_table flow/mtr_link/eco_gates.tsv

read_db $base/final.odb
read_libraries $analysis_corners
read_constraints
read_spef $base/final.spef
set chip [ord::get_db_block]

# gate table
set rows {}
set table [open $gate_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend rows [split $line "\t"]
}
close $table

proc find_term {ref} {
    set cut [string last / $ref]
    set inst [[ord::get_db_block] findInst [string range $ref 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance in $ref"
    }
    set term [$inst findITerm [string range $ref [expr {$cut + 1}] end]]
    if {$term eq "NULL"} {
        error "no pin in $ref"
    }
    return $term
}

proc pins_of {net} {
    lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName]/[[$term getMTerm] getName]
    }]
}

# Every net and cell before the change, so that the changed nets can be named afterwards.
set before {}
foreach net [$chip getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [pins_of $net]
    }
}
set cells {}
foreach inst [$chip getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The source nets are resolved before any pin moves: a pin that moves names the net it
# leaves, not the one it joins.
set plan {}
foreach row $rows {
    lassign $row gate cell pin target
    set inst [$chip findInst $cell]
    if {$inst eq "NULL"} {
        error "gate $gate: no cell $cell"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "gate $gate: no pin $cell/$pin"
    }
    if {$target eq "tie"} {
        set net [$term getNet]
        if {$net eq "NULL" || ![string match "spare_*_tie_low" [$net getName]]} {
            error "gate $gate: $cell/$pin is not on a spare tie"
        }
    } elseif {[string match "eco_*" $target]} {
        set net [$chip findNet $target]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $chip $target]
            $net setSigType SIGNAL
        }
    } else {
        set net [[find_term $target] getNet]
        if {$net eq "NULL"} {
            error "gate $gate: $target has no net"
        }
    }
    lappend plan [list $gate $term $net]
}

set_routing_layers -signal M2-$top_layer
global_route -start_incremental

set used {}
foreach step $plan {
    lassign $step gate term net
    set inst [$term getInst]
    if {[string match "spare_*" [$inst getName]]} {
        dict set used [$inst getName] $gate
    }
    # spares are dont_touch, which also bars their pins from moving
    if {[$term getNet] ne $net} {
        set held [$inst isDoNotTouch]
        set tie [$term getNet]
        $inst setDoNotTouch 0
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $term disconnect
        }
        $term connect $net
        $inst setDoNotTouch $held
    }
}

# changed nets by kind: a new net, a spare tie, a net that lost a pin (routed again whole), and
# a net that only gained pins (a branch from its own wiring)
set changed {}
foreach net [$chip getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set now [pins_of $net]
    if {![dict exists $before $name]} {
        dict set changed $name new
    } elseif {[dict get $before $name] ne $now} {
        set lost 0
        foreach pin [dict get $before $name] {
            if {$pin ni $now} {
                incr lost
            }
        }
        if {[string match "spare_*_tie_low" $name]} {
            dict set changed $name tie
        } elseif {$lost} {
            dict set changed $name moved
        } else {
            dict set changed $name branch
        }
    }
}

# A net that lost a pin has wire on it that now touches another net, so it is routed again
# whole; a branch net keeps its wires, and the router adds the way to its new pin from them.
# The hook keeps the changed nets to M2 to M4, with M1 inside the pins.
set eco_nets [dict keys $changed]
foreach {name kind} $changed {
    set net [$chip findNet $name]
    if {$kind in {tie moved} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
run_hook metal_eco_layers

# Every other net is held, and so is the wiring that a branch net has.
set untouchable {}
set held {}
foreach net [$chip getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouchable $net
    }
    if {![$net isSpecial] && (![dict exists $changed [$net getName]] || [dict get $changed [$net getName]] eq "branch")} {
        lappend held [$net getName]
    }
}
set_dont_touch [get_nets $held]

# The incremental global route takes off wire that its new route of a net does not cover, so
# a branch net's wiring is kept aside and put back whole before the detailed route.
set kept {}
foreach {name kind} $changed {
    if {$kind eq "branch"} {
        set store [odb::dbNet_create $chip eco_store_$name]
        set wire [odb::dbWire_create $store]
        $wire append [[$chip findNet $name] getWire]
        dict set kept $name $store
    }
}
global_route -end_incremental
foreach {name store} $kept {
    set net [$chip findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [$store getWire]
    odb::dbNet_destroy $store
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/eco_drc.rpt

unset_dont_touch [get_nets $held]
foreach net [$chip getNets] {
    $net setDoNotTouch [expr {$net in $untouchable}]
}

run_hook metal_eco_routed
save_stage eco
check_placement -verbose -report_file_name $build/final_placement.txt
save_stage final
write_def $build/final.def

# the gate table as applied, the changed nets and the spares taken
set report [open $build/eco_gates.txt w]
puts $report "# gate cell pin net"
foreach step $plan {
    lassign $step gate term net
    puts $report "$gate [[$term getInst] getName] [[$term getMTerm] getName] [[$term getNet] getName]"
}
close $report

set report [open $build/eco_nets.txt w]
puts $report "# net kind"
foreach name [lsort [dict keys $changed]] {
    puts $report "$name [dict get $changed $name]"
}
close $report

set moved 0
foreach inst [$chip getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
        incr moved
    }
}

set plan_in [open $base/spares.txt]
set plan_out [open $build/spares.txt w]
puts -nonewline $plan_out [read $plan_in]
close $plan_in
puts $plan_out "# used <instance> <gate>: a spare taken by the metal-only change of release 1.2.1"
foreach name [lsort [dict keys $used]] {
    puts $plan_out "used $name [dict get $used $name]"
}
close $plan_out

extract_for_timing $build/eco.spef
report_stage eco

# the new paths
set report [open $build/eco_paths.txt w]
puts $report "cells added, removed, moved or resized: $moved"
puts $report "changed nets: [dict size $changed]"
close $report
foreach pin {spare_21_flop/D {u_regs.rb_rdata\[3\]$_SDFF_PP0_/D}} {
    report_checks -path_delay max -to [get_pins $pin] -digits 1 >> $build/eco_paths.txt
    report_checks -path_delay min -to [get_pins $pin] -digits 1 >> $build/eco_paths.txt
}
report_checks -path_delay max -through [get_pins spare_21_inv0/Y] -digits 1 >> $build/eco_paths.txt
report_checks -path_delay min -through [get_pins spare_21_inv0/Y] -digits 1 >> $build/eco_paths.txt
if {$moved} {
    error "$moved cells were added, removed, moved or resized"
}

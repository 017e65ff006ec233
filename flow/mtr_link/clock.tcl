source flow/lib/flow.tcl
open_stage $::env(FLOW_INPUT) $analysis_corners

# The tree builder gives macros a tree of their own, clocked well apart from the registers, so
# the SRAM clock pins leave the clock net here and join the register tree once it is built.
set chip [ord::get_db_block]
set clock_net [[$chip findBTerm core_clk] getNet]
set macros {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
    }
}

clock_tree_synthesis -max_skew $clock_skew -max_slew $clock_slew
set_propagated_clock [all_clocks]

# register leaves that no clock gate stands above
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return NULL
}

proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$chip getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [driver_of [$clock_pin getNet]]
    if {$driver ne "NULL" && ![dict exists $leaves [$driver getInst]] && [ungated [$clock_pin getNet]]} {
        dict set leaves [$driver getInst] 1
    }
}

# SRAMs onto the tree
# Each macro takes a buffer of its own from the net that feeds its nearest register leaf, so
# that it is clocked with the registers around it and no leaf carries the macro's load.
set report [open $build/clock_macros.txt w]
foreach macro $macros {
    set pins [lmap pin {rclk wclk} {$macro findITerm $pin}]
    lassign [[lindex $pins 0] getAvgXY] - x y
    set nearest ""
    foreach leaf [dict keys $leaves] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set chosen $leaf
        }
    }
    set feed [[$chosen findITerm A] getNet]
    foreach term $pins {
        $term connect $feed
    }
    set inward [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [lmap pin {rclk wclk} {get_pins [$macro getName]/$pin}] \
        -location [list [expr {[microns $x] + $inward * $macro_halo}] [microns $y]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts $report [format "%s clocked from %s, beside %s" [$macro getName] [$feed getName] [$chosen getName]]
}
close $report

# timing against the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

report_stage clock

run_hook clock

save_stage clock

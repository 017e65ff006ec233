source flow/lib/flow.tcl
open_stage place

set failures {}
set report [open $build/checks.txt w]

# unconstrained endpoints and ports without a delay, in the functional mode
# Scan inputs stay open until the chains are stitched by placement; an endpoint without a
# net has no path, so it is counted apart and does not fail.
with_output_to_variable listing {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints}
set open_scan_inputs 0
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL" && [get_property $pin lib_pin_name] eq "SI"} {
        incr open_scan_inputs
    } else {
        lappend failures "unconstrained $name"
    }
}
puts $report "unconstrained endpoints and ports: [llength $failures], open scan inputs left out: $open_scan_inputs"

# constraints that match nothing, in every mode
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc note_empty {command code result operation} {
    global empty_queries
    if {$code == 0 && $result eq "" && "-quiet" ni $command} {
        dict set empty_queries $command 1
    }
}
foreach query $queries {
    trace add execution ::sta::$query leave note_empty
}
foreach mode $modes {
    set sdc constraints/$block/$mode.sdc
    set empty_queries {}
    if {[catch {read_sdc $sdc} message]} {
        lappend failures "$sdc does not read: $message"
    }
    foreach command [dict keys $empty_queries] {
        lappend failures "$sdc: $command matches nothing"
    }
}
foreach query $queries {
    trace remove execution ::sta::$query leave note_empty
}
puts $report "constraints read: $modes"

# macros: placed, inside the core, on the manufacturing grid, apart from each other
set chip [ord::get_db_block]
set core [$chip getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $build/checks_placement.txt} message]} {
    lappend failures "placement is not legal: $message"
}
puts $report "macros: [llength $macros]"

# supplies: every supply pin on its net, each net one connected grid
set open_supplies 0
foreach inst [$chip getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/checks_$net.txt} message]} {
        lappend failures "grid of $net is broken: $message"
    }
}
puts $report "open supply pins: $open_supplies"

puts $report "failures: [llength $failures]"
foreach failure [lrange $failures 0 199] {
    puts $report "  $failure"
}
close $report

if {[llength $failures]} {
    puts "checks after placement: [llength $failures] failures, see $build/checks.txt"
    exit 1
}

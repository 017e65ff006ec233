set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)
set kit $::env(FLOW_HOME)/platforms/asap7
set label "hand-off timing $level $mode $corner"
file delete $result

proc need {path} {
    if {![file readable $path]} {
        puts "$::label: missing $path"
        exit 1
    }
    return $path
}

set netlist [need $::env(HANDOFF_NETLIST)]
set spef [need $::env(HANDOFF_SPEF)]

# libraries of the corner, with the partition's own view at the top
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            puts "$label: no $group $vt library for this corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
if {$level eq "mtr_link"} {
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty [need $kit/lib/NLDM/$macro.lib]
    }
} else {
    read_liberty [need $::env(HANDOFF_PARTITION_LIB)]
}

read_verilog $netlist
link_design $level
read_spef $spef

# Unread input ports and unused cell outputs carry no wire; any other driver without
# parasitics fails the session.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "$label: annotation report not understood"
    puts $annotation
    exit 1
}
set bare 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        puts "$label: unannotated driver $name not found"
        exit 1
    }
    # OpenSTA gives NULL for an output pin that drives no net.
    if {![llength $net] || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
        incr bare
    }
}
if {$bare || $partial} {
    puts "$label: $bare loaded drivers without parasitics and $partial in part"
    exit 1
}

# Either the project's constraints of the mode, written out with every helper resolved, or a
# written file read back alone. The project's files source theirs by paths from its root.
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_SDC_IN)]} {
    read_sdc [need $::env(HANDOFF_SDC_IN)]
} else {
    set here [pwd]
    cd $::env(HANDOFF_SOURCE)
    read_sdc [need constraints/$level/$mode.sdc]
    cd $here
    set_propagated_clock [all_clocks]
    write_sdc $::env(HANDOFF_SDC_OUT)
}
if {![llength [all_clocks]]} {
    puts "$label: no clock defined"
    exit 1
}

# worst setup and hold over every endpoint
set report [file rootname $result]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
foreach {check side} {setup max hold min} {
    set slack($check) [sta::worst_slack_cmd $side]
    if {![string is double -strict $slack($check)] || abs($slack($check)) > 1e-3} {
        puts "$label: no $check slack ($slack($check))"
        exit 1
    }
    set slack($check) [sta::time_sta_ui $slack($check)]
}

set out [open $result w]
puts $out [join [list $level $mode $corner [format %.1f $slack(setup)] [format %.1f $slack(hold)]] \t]
close $out
puts [format "%s: setup %.1f ps, hold %.1f ps" $label $slack(setup) $slack(hold)]

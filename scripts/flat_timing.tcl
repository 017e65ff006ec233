set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)/${mode}_$corner
set kit $::env(FLOW_HOME)/platforms/asap7
set partitions {u_link0 u_link1 u_link2 u_link3 u_link4 u_link5 u_link6 u_link7}
set failures {}
file mkdir $out
file delete $out/summary.tsv

proc need {path} {
    if {![file readable $path]} {
        puts "flat timing $::mode $::corner: missing $path"
        exit 1
    }
    return $path
}

proc fail {text} {
    lappend ::failures $text
    puts "flat timing $::mode $::corner: $text"
}

set top_netlist [need $::env(FLAT_TOP_NETLIST)]
set link_netlist [need $::env(FLAT_LINK_NETLIST)]
set top_spef [need $::env(FLAT_TOP_SPEF)]
set link_spef [need $::env(FLAT_LINK_SPEF)]
set sdc constraints/mtr_top/$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
need $sdc

# libraries of the corner
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            puts "flat timing $mode $corner: no $group $vt library for this corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
# The SRAMs have one view only, which the constraints derate twice as much as the cells.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [need $kit/lib/NLDM/$macro.lib]
}

# both levels, linked flat
read_verilog $link_netlist
read_verilog $top_netlist
link_design mtr_top
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        puts "flat timing $mode $corner: $partition holds no cells after linking"
        exit 1
    }
}

# parasitics
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $link_spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $out/annotation.txt w]
puts $report $annotation
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat timing $mode $corner: annotation report not understood, see $out/annotation.txt"
    exit 1
}
# Unread input ports and unused cell outputs drive no load, so their nets carry no wire. Every
# other driver without parasitics fails.
set unloaded 0
if {$unannotated} {
    set listed 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set driver [get_ports -quiet $name]
        if {![llength $driver]} {
            set driver [get_pins -quiet $name]
        }
        if {![llength $driver]} {
            puts "flat timing $mode $corner: unannotated driver $name not found"
            exit 1
        }
        set net [get_nets -quiet -of_objects $driver]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] : 0}]
        if {!$loads} {
            incr unloaded
        }
    }
    if {$listed != $unannotated} {
        puts "flat timing $mode $corner: $listed of $unannotated unannotated drivers listed, see $out/annotation.txt"
        exit 1
    }
    puts "flat timing $mode $corner: $unloaded drivers without parasitics drive no load"
}
if {$unannotated > $unloaded || $partial} {
    fail "[expr {$unannotated - $unloaded}] drivers without parasitics and $partial in part, see $out/annotation.txt"
}

# constraints of the mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# setup and hold
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.txt
set slack(setup) [sta::worst_slack_cmd max]
set slack(hold) [sta::worst_slack_cmd min]
foreach check {setup hold} {
    if {![string is double -strict $slack($check)] || abs($slack($check)) > 1e-3} {
        puts "flat timing $mode $corner: no $check slack ($slack($check)), see $out/$check.txt"
        exit 1
    }
    set slack($check) [sta::time_sta_ui $slack($check)]
    if {$slack($check) < 0} {
        fail [format "%s slack %.1f ps, see %s" $check $slack($check) $out/$check.txt]
    }
}

# message inputs of each link, which reach the partition unregistered
# The small test tops have none, and make holds the real runs to having this report.
if {[llength [get_ports -quiet msg*]]} {
    set report [open $out/links.txt w]
    puts $report [format "%-6s %10s %10s" link "setup ps" "hold ps"]
    for {set link 0} {$link < [llength $partitions]} {incr link} {
        set ports [get_ports -quiet [list msg${link}_req_valid* msg${link}_req_data* msg${link}_rsp_valid* msg${link}_rsp_data*]]
        set worst {}
        foreach side {max min} {
            set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
            if {![llength $ports] || ![llength $paths]} {
                close $report
                puts "flat timing $mode $corner: no timed path from link $link's message ports"
                exit 1
            }
            lappend worst [sta::time_sta_ui [[lindex $paths 0] slack]]
        }
        puts $report [format "%-6d %10.1f %10.1f" $link {*}$worst]
    }
    close $report
}

# clock skew at the core registers
# Each register's arrival is taken midway between early and late, so that the 5% derate of
# the constraints does not count as skew.
set registers [all_registers -clock_pins -edge_triggered -rise_clock core_clk]
set unclocked {}
foreach pin $registers {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set group top
    regexp {^(u_link[0-7])/} $name -> group
    foreach key [list $group all] {
        if {![info exists earliest($key)] || $arrival < $earliest($key)} {
            set earliest($key) $arrival
            set first($key) $name
        }
        if {![info exists latest($key)] || $arrival > $latest($key)} {
            set latest($key) $arrival
            set last($key) $name
        }
        incr count($key)
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] core_clk registers without a clock arrival, first [lindex $unclocked 0]"
}

# the trunk, at the first cells inside each partition's clock pin
foreach partition $partitions {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/core_clk] -filter "direction==input"]
    set times {}
    foreach pin $loads {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]
            && abs($early) < 1e6 && abs($late) < 1e6} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times] || [llength $times] != [llength $loads]} {
        puts "flat timing $mode $corner: no clock arrival at the cells behind $partition/core_clk"
        exit 1
    }
    set pin_arrival($partition) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pin_loads($partition) [llength $times]
}
set trunk_early [lindex [lsort -real [lmap partition $partitions {set pin_arrival($partition)}]] 0]
set trunk_late [lindex [lsort -real [lmap partition $partitions {set pin_arrival($partition)}]] end]
set skew(trunk) [expr {$trunk_late - $trunk_early}]

set report [open $out/skew.txt w]
set worst_partition 0.0
foreach group [concat $partitions top all] {
    if {![info exists count($group)]} {
        close $report
        puts "flat timing $mode $corner: no core_clk registers found in $group"
        exit 1
    }
    set skew($group) [expr {$latest($group) - $earliest($group)}]
    puts $report [format "%-8s %6d registers  skew %6.1f ps  earliest %6.1f ps %s  latest %6.1f ps %s" \
        $group $count($group) $skew($group) $earliest($group) $first($group) $latest($group) $last($group)]
}

# split of the hierarchy's skew
# The trunk ends at each partition's clock pin, and each tree starts there.
puts $report ""
puts $report [format "%-8s %8s %10s %10s %10s" partition "pin (ps)" "tree (ps)" "first (ps)" "last (ps)"]
foreach partition $partitions {
    puts $report [format "%-8s %8.1f %10.1f %10.1f %10.1f" $partition $pin_arrival($partition) $skew($partition) \
        [expr {$earliest($partition) - $pin_arrival($partition)}] [expr {$latest($partition) - $pin_arrival($partition)}]]
}
set worst_tree [tcl::mathfunc::max {*}[lmap partition $partitions {set skew($partition)}]]
puts $report ""
puts $report [format "trunk to the partitions' clock pins  %6.1f ps (plan 20)" $skew(trunk)]
puts $report [format "widest partition tree                %6.1f ps (plan 60, limit 80)" $worst_tree]
puts $report [format "top's own registers                  %6.1f ps" $skew(top)]
puts $report [format "whole hierarchy                      %6.1f ps (limit 100)" $skew(all)]
close $report

set limit(partition) 80.0
set limit(trunk) 20.0
set limit(hierarchy) 100.0
if {$skew(trunk) > $limit(trunk)} {
    fail [format "trunk skew %.1f ps over %.0f ps" $skew(trunk) $limit(trunk)]
}
foreach partition $partitions {
    set worst_partition [expr {max($worst_partition, $skew($partition))}]
    if {$skew($partition) > $limit(partition)} {
        fail [format "%s skew %.1f ps over %.0f ps" $partition $skew($partition) $limit(partition)]
    }
}
if {$skew(all) > $limit(hierarchy)} {
    fail [format "skew through the hierarchy %.1f ps over %.0f ps" $skew(all) $limit(hierarchy)]
}

# summary
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_ps hold_ps trunk_skew_ps partition_skew_ps hierarchy_skew_ps failures} \t]
puts $summary [join [list $mode $corner [format %.1f $slack(setup)] [format %.1f $slack(hold)] [format %.1f $skew(trunk)] \
    [format %.1f $worst_partition] [format %.1f $skew(all)] [llength $failures]] \t]
close $summary

puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, trunk skew %.1f ps, partition skew %.1f ps, hierarchy skew %.1f ps" \
    $mode $corner $slack(setup) $slack(hold) $skew(trunk) $worst_partition $skew(all)]
if {[llength $failures]} {
    exit 1
}

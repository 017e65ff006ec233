source $::env(TOP_REPAIR)

proc corner_libraries {} {
    global kit vts partition analysis_corners
    set files {}
    foreach corner $analysis_corners {
        foreach vt $vts {
            foreach group {SIMPLE AO OA INVBUF SEQ} {
                dict lappend files $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
        }
        dict lappend files $corner $::env(PARTITION_VIEWS)/${partition}_$corner.lib
    }
    return $files
}

# Every mode that the flow repairs gets a scene at each corner. Behind the tree the constraints
# are read once more, so that the port budgets count from the registers' mean clock arrival,
# which needs the scenes in place.
proc open_scenes {stage {tree_built 1}} {
    global build kit block scene_modes analysis_corners
    read_db $build/$stage.odb
    set files [corner_libraries]
    foreach file [concat {*}[dict values $files]] {
        read_liberty $file
    }
    foreach mode $scene_modes {
        read_sdc -mode $mode constraints/$block/$mode.sdc
    }
    foreach mode $scene_modes {
        foreach corner $analysis_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $files $corner]
        }
    }
    source $kit/setRC.tcl
    if {$tree_built} {
        set ::clock_tree_built 1
        read_modes
    }
    set_mode [lindex $scene_modes 0]
}

proc read_modes {} {
    global block scene_modes
    foreach mode $scene_modes {
        read_sdc -mode $mode constraints/$block/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $scene_modes 0]
}

# Scan enable and test mode are constant in every mode that the flow times, which leaves their
# nets without a slew. Limits are repaired with them free in the functional mode, as sign-off
# reads them.
proc repair_limits {} {
    global scene_modes slew_margin cap_margin
    set_mode [lindex $scene_modes 0]
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    bar_delay_cells
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    free_delay_cells
    set_case_analysis 0 $test_ports
}

# Delay cells are kept for hold repair. Chosen as repeaters they cost up to 55 ps a stage at
# the slow corner, and a message wire to link 3 with three of them missed setup by 10 ps.
proc bar_delay_cells {} {
    set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}

proc free_delay_cells {} {
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}

proc repair_setup {margin} {
    bar_delay_cells
    repair_timing -setup -setup_margin $margin
    free_delay_cells
}

# clock arrival at a pin, midway between early and late, rising edge
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc mean_latency {clock scene} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend times [clock_arrival $pin $scene]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc partition_arrivals {scene} {
    global partition_count
    set arrivals {}
    for {set link 0} {$link < $partition_count} {incr link} {
        dict set arrivals $link [clock_arrival [get_pins u_link$link/core_clk] $scene]
    }
    return $arrivals
}

proc spread {arrivals} {
    set times [dict values $arrivals]
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# the trunk to the partitions and the latency of each clock's registers
proc report_clocks {channel} {
    global analysis_corners scene_modes
    set mode [lindex $scene_modes 0]
    foreach corner $analysis_corners {
        set scene ${mode}_$corner
        set arrivals [partition_arrivals $scene]
        dict for {link arrival} $arrivals {
            puts $channel [format "%s u_link%d/core_clk at %.1f ps" $corner $link $arrival]
        }
        puts $channel [format "%s partition clock pins within %.1f ps" $corner [spread $arrivals]]
        foreach clock {core_clk cfg_clk tck} {
            puts $channel [format "%s %s registers at %.1f ps on average" $corner $clock [mean_latency $clock $scene]]
        }
    }
}

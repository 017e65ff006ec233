set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7

source flow/$block/setup.tcl

# With a list of corners, each is read under its own name; the kit's SRAM views exist at the
# typical corner only and serve every corner. Extra views are named by corner, as block_SS.lib.
proc read_libraries {{corners {}}} {
    global kit vts macro_masters timing_corner extra_libs
    if {[llength $corners]} {
        define_corners {*}$corners
    } else {
        set corners [list $timing_corner]
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach group {SIMPLE AO OA INVBUF SEQ} {
                read_liberty {*}$scope [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
        }
        foreach macro $macro_masters {
            read_liberty {*}$scope $kit/lib/NLDM/$macro.lib
        }
        if {[info exists extra_libs]} {
            foreach lib $extra_libs {
                read_liberty {*}$scope [regsub "_$timing_corner\\.lib\$" $lib "_$corner.lib"]
            }
        }
    }
}

# Behind the tree scan enable and test mode are left free, so that shift paths get hold
# repair and registers behind clock gates stay timed; the modes of sign-off fix them.
proc read_constraints {} {
    global block kit clock_wire_layer test_ports
    read_sdc constraints/$block/func.sdc
    if {[info exists ::clock_tree_built] && [info exists test_ports]} {
        unset_case_analysis [get_ports $test_ports]
    }
    source $kit/setRC.tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

proc open_stage {name {corners {}}} {
    global build
    read_db $build/$name.odb
    read_libraries $corners
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Extraction drops the router's patches from the database, so it comes after the stage is saved.
proc extract_for_timing {spef} {
    global kit
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# slack, latency and limits at each corner, cell area, and the worst paths
proc report_stage {name} {
    global build
    set report [open $build/$name.txt w]
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            puts $report [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" [$scene name] $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $report
    report_design_area >> $build/$name.txt
    foreach scene [sta::scenes] {
        report_clock_latency -corner [$scene name] -digits 1 >> $build/$name.txt
        report_check_types -corner [$scene name] -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $build/$name.txt
    }
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/${name}_paths.txt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $build/${name}_paths.txt
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

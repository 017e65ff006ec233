set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7

source flow/$block/setup.tcl

proc read_libraries {} {
    global kit vts macro_masters timing_corner extra_libs
    foreach vt $vts {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $kit/lib/NLDM/$macro.lib
    }
    if {[info exists extra_libs]} {
        foreach lib $extra_libs {
            read_liberty $lib
        }
    }
}

proc read_constraints {} {
    global block kit
    read_sdc constraints/$block/func.sdc
    source $kit/setRC.tcl
}

proc open_stage {name} {
    global build
    read_db $build/$name.odb
    read_libraries
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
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

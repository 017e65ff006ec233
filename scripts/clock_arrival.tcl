set corner $::env(ARRIVAL_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
    if {![file readable $path]} {
        puts "clock arrival $::corner: missing $path"
        exit 1
    }
    return $path
}

# libraries of the corner and the partition's view of it
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            puts "clock arrival $corner: no $group $vt library for this corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty [need $::env(ARRIVAL_PARTITION_LIB)]

read_verilog [need $::env(ARRIVAL_NETLIST)]
link_design mtr_top
read_spef [need $::env(ARRIVAL_SPEF)]

set ::clock_tree_built 1
read_sdc [need constraints/mtr_top/func.sdc]
set_propagated_clock [all_clocks]

# mean latency of each clock's rising-edge registers of the top, the budgets' reference
foreach clock {core_clk cfg_clk tck} {
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean] || $mean <= 0} {
        puts "clock arrival $corner: no arrival for $clock"
        exit 1
    }
    puts [format "clock arrival %s %s %.1f ps" $corner $clock $mean]
}

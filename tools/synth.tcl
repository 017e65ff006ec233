set top [lindex $argv 0]
set out [lindex $argv 1]
set_thread_count [lindex $argv 2]

set blackboxes {}
set sources {}
foreach {word} [lrange $argv 3 end] {
    if {[info exists next_is_box]} {
        lappend blackboxes $word
        unset next_is_box
    } elseif {$word eq "-blackbox"} {
        set next_is_box 1
    } else {
        lappend sources $word
    }
}

# slow corner in three thresholds, macros last, since the first file sets the time unit
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $libdir/fakeregfile_128x64.lib
read_liberty $libdir/fakeregfile_64x64.lib

# The scan swap after the floorplan needs a scan twin for every flop, and scan cells come in
# only there. DFFASRHQNx1 stays allowed for the TAP, whose trst_n clear is asynchronous and
# which is left out of the chains; no other register has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# registers as written
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# clock gates stay, even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Aim at 80% of the period. At the full period the estimate let a 32-bit ripple subtractor
# through that missed by 155 ps once placed.
set_layout_estimate -figures {aim 0.8}

file mkdir $out
synthesize -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v

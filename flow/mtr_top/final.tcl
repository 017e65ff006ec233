source flow/lib/flow.tcl
source flow/mtr_top/scenes.tcl
open_scenes eco

# Filler cells only: decaps after routing can break spacing to the wires.
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $build/final_placement.txt

save_stage final
write_def $build/final.def

extract_for_timing $build/final.spef
report_stage final

# cells against the ceiling, and the clocks
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $build/final_clocks.txt w]
puts $report [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
report_clocks $report
close $report

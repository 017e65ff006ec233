source flow/lib/flow.tcl
set clock_tree_built 1
open_stage eco $analysis_corners

# antennas
# The kit has no antenna rules, so the check finds nothing; it runs so that a kit with rules
# would stop here.
set antennas [check_antennas -report_file $build/final_antennas.txt]
if {$antennas} {
    error "$antennas antenna violations, see $build/final_antennas.txt"
}

# Filler cells only: decaps after routing can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $build/final_placement.txt

save_stage final
write_def $build/final.def

extract_for_timing $build/final.spef
report_stage final

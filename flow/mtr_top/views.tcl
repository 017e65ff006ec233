source flow/lib/flow.tcl
set clock_tree_built 1

# One corner a session, as for the partition: with several loaded every view takes the slow
# clock to output. Ports are left undriven, since the model would add the driver's delay to
# each of its arcs, so the constraints' driving cells are passed over.
set corner $::env(FLOW_CORNER)
read_db $build/final.odb
foreach vt $vts {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib

rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc constraints/$block/func.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

file mkdir $build/views
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/views/${block}_$corner.spef
read_spef $build/views/${block}_$corner.spef
write_timing_model -library_name ${block}_$corner $build/views/${block}_$corner.lib

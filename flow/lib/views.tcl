source flow/lib/flow.tcl
set clock_tree_built 1

# Each corner is written in a session of its own with only its libraries loaded: with several,
# every view takes the slow clock to output, which hides hold at the level above. The model
# is written without driving cells, which it would add to every arc.
set timing_views 1
set timing_corner $::env(FLOW_CORNER)
open_stage final
file mkdir $build/views
extract_for_timing $build/views/${block}_$timing_corner.spef
write_timing_model -library_name ${block}_$timing_corner $build/views/${block}_$timing_corner.lib
report_stage views_$timing_corner

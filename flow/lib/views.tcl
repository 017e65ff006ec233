source flow/lib/flow.tcl
set timing_views 1
open_stage place
estimate_parasitics -placement

# Layout and timing views of the placed block for the level above. Before the clock tree
# they are estimates, good for planning that level only.
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
write_timing_model -library_name ${block}_$timing_corner $build/views/${block}_$timing_corner.lib

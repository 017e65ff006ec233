source flow/lib/flow.tcl
set clock_tree_built 1
open_stage final

# layout abstract, netlist and constraints of the finished top for the chip
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
write_verilog -remove_cells [concat $tap_master $filler_masters $decap_masters] $build/views/$block.v
write_sdc $build/views/$block.sdc

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary drivers and loads
# The partition's timing views are written with every port undriven, because the model
# would add the driver's delay to each of its arcs.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# messages
# The top passes them on unregistered: 560 ps at the top's pins plus 100 ps of top wiring.
# Link 1's route along the spine is the longest, about 245 um and 125 ps at the slow corner,
# which this budget does not cover. The top times that route against this view's own setup
# arcs instead. The valid bits get 200 ps of top wiring, and inside they reach the input
# register's clock gate, whose clock comes early.
set messages [get_ports {req_data* rsp_data*}]
set_input_delay {*}$outside -max 660 $messages
set_input_delay {*}$outside -min 0 $messages
set valid_bits [get_ports {req_valid* rsp_valid*}]
set_input_delay {*}$outside -max 760 $valid_bits
set_input_delay {*}$outside -min 0 $valid_bits

# record stream
# Every other input leaves a top register in the hub or the spine: clock to output and up to
# 300 um of repeated wire come to 400 ps. Every output is registered here and caught by a top
# register, which gets 800 ps for the crossing of the L and its own logic.
set_input_delay {*}$outside -max 400 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set records [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 800 $records
set_output_delay {*}$outside -min 0 $records

# time base
set_input_delay {*}$outside -max 400 [get_ports time_now*]
set_input_delay {*}$outside -min 0 [get_ports time_now*]

# violation increments
set_output_delay {*}$outside -max 800 [get_ports viol_inc*]
set_output_delay {*}$outside -min 0 [get_ports viol_inc*]

# register bus
set bus_inputs [get_ports {rb_req rb_we rb_addr* rb_wdata*}]
set_input_delay {*}$outside -max 400 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {rb_ack rb_rdata*}]
set_output_delay {*}$outside -max 800 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# memory test
set bist_inputs [get_ports {bist_mode bist_we bist_re bist_data bist_clear bist_addr* bist_res_shift}]
set_input_delay {*}$outside -max 400 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 800 [get_ports bist_res_out]
set_output_delay {*}$outside -min 0 [get_ports bist_res_out]

# reset, hold and strap
set controls [get_ports {core_rst_n link_hold link_id*}]
set_input_delay {*}$outside -max 400 $controls
set_input_delay {*}$outside -min 0 $controls

# scan chains
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

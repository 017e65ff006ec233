set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the partitions have a typical view only. They are seen at this level
# only when both levels are read flat, and then carry twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# messages, time base and record stream on core_clk
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {msg* time_in* rec_ready}]
set_input_delay {*}$core_side -max 560 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set records [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_side -max 500 $records
set_output_delay {*}$core_side -min 0 $records

# register port on cfg_clk
set cfg_side [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_side -max 2200 $register_inputs
set_input_delay {*}$cfg_side -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_side -max 2200 $register_outputs
set_output_delay {*}$cfg_side -min 0 $register_outputs

# tap on tck
# tdo leaves a falling-edge flop and is sampled on the next rising edge, so the budget
# counts from the rising edge like the inputs.
set tck_side [at_mean_arrival tck]
set_input_delay {*}$tck_side -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$tck_side -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tck_side -max 7000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_side -min 0 [get_ports {tdo tdo_en}]

# pad ring boundary register on its own tck copy, which may lead or lag this one by 5 ns
# Capture, shift and the test select leave falling-edge flops for the pad ring's next rising
# edge, the update leaves a rising-edge flop for its falling edge, and bsr_tdo is taken on
# the falling edge. Each path has half a period, of which the pad ring keeps 6 ns and the
# negative minimum is the lagging copy's hold.
set boundary_controls [get_ports {bsr_capture bsr_shift bsr_extest}]
set_output_delay {*}$tck_side -max 6000 $boundary_controls
set_output_delay {*}$tck_side -min -5000 $boundary_controls
set_output_delay {*}$tck_side -clock_fall -max 6000 [get_ports bsr_update]
set_output_delay {*}$tck_side -clock_fall -min -5000 [get_ports bsr_update]
set_input_delay {*}$tck_side -max 6000 [get_ports bsr_tdo]
set_input_delay {*}$tck_side -min -5000 [get_ports bsr_tdo]

# The TAP resets asynchronously on trst_n in every mode. Its release is bounded instead of
# timed against tck: tms is held high while trst_n rises, so the controller stays in
# Test-Logic-Reset whichever tck edge sees the release, and removal is not checked.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck is asynchronous to the core clock in every mode. Each crossing passes a two-flop
# synchronizer or holds its data until a synchronized flag has passed, so the paths keep a
# bound of one core period and are not checked for hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

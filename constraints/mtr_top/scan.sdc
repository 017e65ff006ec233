# The tester drives core_clk and cfg_clk from one source, in phase, with at most 100 ps
# between the two pins. That skew is added to the uncertainty between the clocks, and every
# path between them is timed, lockup latches and synchronizers included.
set_clock_uncertainty -setup 135 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 108 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 135 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 108 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# scan ports and resets
# test_mode bypasses both reset synchronizers, so the tester's resets are synchronous
# inputs here like the scan data.
set test_side [at_mean_arrival core_clk]
set test_inputs [get_ports {scan_in* link_scan_in* core_rst_n}]
set_input_delay {*}$test_side -max 2000 $test_inputs
set_input_delay {*}$test_side -min 0 $test_inputs
set test_outputs [get_ports {scan_out* link_scan_out*}]
set_output_delay {*}$test_side -max 2000 $test_outputs
set_output_delay {*}$test_side -min 0 $test_outputs
set cfg_test_side [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_test_side -max 2000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_test_side -min 0 [get_ports cfg_rst_n]

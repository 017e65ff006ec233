# core_clk and cfg_clk are asynchronous at speed. The register bridge and the status bits
# cross through two-flop synchronizers, and the bridge holds its address and data until the
# synchronized request has passed, so these paths keep a bound of one core period and are
# not checked for hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Both resets enter a two-flop synchronizer at speed, so they are asynchronous inputs with a
# bound of one core period and no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan ports, idle at speed
set test_side [at_mean_arrival core_clk]
set test_inputs [get_ports {scan_in* link_scan_in*}]
set_input_delay {*}$test_side -max 250 $test_inputs
set_input_delay {*}$test_side -min 0 $test_inputs
set test_outputs [get_ports {scan_out* link_scan_out*}]
set_output_delay {*}$test_side -max 250 $test_outputs
set_output_delay {*}$test_side -min 0 $test_outputs

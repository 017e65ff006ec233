create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# memory test runs the core clock at speed from the TAP, with scan and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mtr_top/top.sdc
source constraints/mtr_top/at_speed.sdc

create_clock -name core_clk -period 1250 [get_ports core_clk]

# functional mode: scan shift and the test bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mtr_link/link.sdc

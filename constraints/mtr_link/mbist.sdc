create_clock -name core_clk -period 1250 [get_ports core_clk]

# memory test runs the core clock at speed with scan and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mtr_link/link.sdc

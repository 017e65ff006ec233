create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan capture: flops take functional data while test_mode keeps the test bypasses on
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mtr_link/link.sdc

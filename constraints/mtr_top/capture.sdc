create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# scan capture: flops take functional data while test_mode keeps the test bypasses on
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mtr_top/top.sdc
source constraints/mtr_top/scan.sdc

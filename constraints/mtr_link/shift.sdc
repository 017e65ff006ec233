create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan shift: every flop takes its scan input, every clock gate is open and the SRAMs are held
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mtr_link/link.sdc

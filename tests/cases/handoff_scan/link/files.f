build/scan/mtr_link_final.v
build/scan/link/scan_shift_tb.sv

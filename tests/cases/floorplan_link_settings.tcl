set utilization 0.53
set macro_halo 2.16
set top_layer M6
set supply_pin_layer M6
set scan_chains 16

set macro_halo 2.16
set top_layer M7
set scan_chains 8

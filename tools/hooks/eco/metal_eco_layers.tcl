# the changed nets of the metal-only stage on M2 to M4, so that no mask above M4 changes
set_net_routing -layers M2-M4 [get_nets $::eco_nets]

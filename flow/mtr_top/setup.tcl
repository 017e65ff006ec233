# libraries
set timing_corner SS
set vts {RVT LVT SLVT}
set macro_masters {}

# hardened partition, as written by the partition flow
set partition mtr_link
set extra_lefs [list $::env(PARTITION_VIEWS)/$partition.lef]
set extra_libs [list $::env(PARTITION_VIEWS)/${partition}_$timing_corner.lib]

# floorplan
set site asap7sc7p5t
set core_margin 2.16
# Partition corners and the die outline sit on this step in x and y. It is a multiple of the
# site width, the row height and the M4 and M5 pitches, so that the partitions' pins land on
# the top's tracks and the L's inner corner on a row boundary.
set snap 2.16
set macro_halo 2.16
# share of the M4 and M6 (or M5 and M7) tracks that long top wires may take in a strip
set track_use 0.5
set channel_limit 12.0

# taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set bump_pitch 50.0

# routing
set top_layer M7

# pins
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan
set scan_chains 8

# placement
set place_density 0.60

# constraints
set modes {func shift capture mbist}

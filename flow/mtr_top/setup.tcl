# libraries
set timing_corner SS
set vts {RVT LVT SLVT}
set macro_masters {}

# hardened partition, as written by the partition flow
set partition mtr_link
set partition_count 8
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
# M7 straps per partition slot: the M7 pitch is the slot pitch over this count
set m7_straps_per_slot 8
set m8_strap 2.0
set m9_strap 2.0
set strap_gap 1.04
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 2.0

# routing
set top_layer M7

# pins
set pin_layers_horizontal M4
set pin_layers_vertical M5
# share of the west edge level with the spine, from its south end, that link 1's pins take
set link1_pin_share 0.6

# scan
set scan_chains 8
set scan_clock_exclude {tck}

# placement
set place_density 0.60

# constraints
set modes {func shift capture mbist}

# clock trees and timing repair
# mbist times exactly like func, so the flow repairs three modes. The trunk to the partitions'
# pins gets 20 ps of the hierarchy's 100 ps of skew, and the whole tree is built to the same.
set scene_modes {func capture shift}
set analysis_corners {SS FF}
set tree_skew 20
set trunk_skew 20
set clock_slew 60
# Repeaters at most 60 um apart keep the wire's share of the trunk small. Wire delay does not
# scale with the corner, so long unbuffered runs to the far partitions balanced at the slow
# corner spread them by over 30 ps at the fast one.
set clock_repeater_distance 60
set trunk_pad BUFx2_ASAP7_75t_R
set latency_buffer BUFx4_ASAP7_75t_R
set setup_margin 20
# Every message input starts from a budget of 0 ps for hold, so each picosecond of hold margin
# costs buffers on up to 2,300 inputs; 5 ps covers what sign-off's extraction reads worse.
set hold_margin 5
# On wires over the partitions sign-off read slews up to 41% above the flow's own extraction.
set slew_margin 30
set cap_margin 10

# routing
set bottom_layer M2
set clock_bottom_layer M4
set crossing_buffer BUFx24

# fill
# The strips and the spine leave about 28,000 um2 of empty rows. Two-site fillers alone took
# two million instances there, so decaps fill the rows ahead of detailed routing, where the
# router still sees them; after routing only fillers are added.
set filler_masters {}
set decap_masters {}
foreach vt {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    foreach size {10 6 4 2 1} {
        lappend decap_masters DECAPx${size}_ASAP7_75t_$vt
    }
}

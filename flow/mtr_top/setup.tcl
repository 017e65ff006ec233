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

# spare cells
# As in the partition. The cluster nearest the TAP's flops takes one tck flop of each edge in
# place of its scan flop, and strips take a cluster a pitch along their centre line, without
# a flop. A region's edges name the core, a partition or the die's inner corner (notch), and
# a cell belongs to the first region that holds it. Strips are reached within their bar plus
# half their width, and channels hold no cluster.
set spare_flavour ASAP7_75t_R
set spare_cells {inv0 INVx2 inv1 INVx2 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
    aoi22 AOI22xp5 oai22 OAI22xp5 ao22 AO22x1 xor XOR2xp5 buf BUFx4 tie TIELOx1}
set spare_flop SDFHx1
set spare_tck_flop DFFHQNx1
set spare_tck_clock tck
set spare_tap_pattern {^u_tap\.}
set spare_regions {
    {hub hub {{u_link1 east} {u_link1 south} {notch x} {core north}} 21 20}
    {north_strip strip {{core west} {u_link0 north} {u_link1 east} {core north}} 40 20}
    {west_strip strip {{core west} {core south} {u_link0 west} {core north}} 40 20}
    {south_strip strip {{core west} {core south} {core east} {u_link2 south}} 40 20}
    {east_strip strip {{u_link7 east} {core south} {core east} {notch y}} 40 20}
    {channel_0_1 channel {{u_link0 east} {u_link0 south} {u_link1 west} {u_link0 north}} 0 -}
    {channel_2_3 channel {{u_link2 east} {u_link2 south} {u_link3 west} {u_link2 north}} 0 -}
    {channel_3_4 channel {{u_link3 east} {u_link3 south} {u_link4 west} {u_link3 north}} 0 -}
    {channel_4_5 channel {{u_link4 east} {u_link4 south} {u_link5 west} {u_link4 north}} 0 -}
    {channel_5_6 channel {{u_link5 east} {u_link5 south} {u_link6 west} {u_link5 north}} 0 -}
    {channel_6_7 channel {{u_link6 east} {u_link6 south} {u_link7 west} {u_link6 north}} 0 -}
    {notch_strip notch {{notch x} {u_link7 north} {u_link7 east} {notch y}} 21 20}
    {spine spine {{u_link2 west} {u_link2 north} {notch x} {u_link0 south}} 21 20}
}

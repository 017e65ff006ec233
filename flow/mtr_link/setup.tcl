# libraries and modes
set timing_corner SS
set vts {RVT LVT SLVT}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set modes {func mbist shift capture}

# floorplan
set site asap7sc7p5t
set utilization 0.53
# Cell area that placement adds to the synthesized cells, as a share of them: port buffers,
# the repair of the valid inputs' budget, and taps beyond the estimate where the macros cut
# the rows. Run link-010 placed 3,432.0 um2 of cells and taps on an estimate of 3,297.2
# (4.1%). The outline counts it, so that the placed partition is at its utilization.
set placement_growth 0.041
set aspect 2.0
# A multiple of the row height and of the M4 pitch, so that the pins of the stacked
# macros land on M4 tracks.
set core_margin 2.16

# macros
set macro_halo 2.16

# taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0
# Straps every 2.7 um, half the kit's pitch, over the logic. Over the SRAMs the M5 straps
# stand every 0.9 um, since at 2.7 um the vias above a 64-word macro dropped 0.56%.
set strap_pitch_m5 2.7
set strap_pitch_m6 2.7
set strap_pitch_macro 0.9

# routing and fill
set top_layer M6
set supply_pin_layer M6
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# pins
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan
set scan_chains 16
set scan_clock_exclude {}

# placement
set place_density 0.50
set port_buffer BUFx4_ASAP7_75t_R

# clock tree and timing repair
# The tree gets 60 ps of the hierarchy's 100 ps of skew, and its slew aim at the slow corner
# leaves the typical corner under its 60 ps limit. Hold is repaired 10 ps past zero, because
# the block reads 4 to 6 ps worse in flat timing at the top.
set analysis_corners {SS FF}
set clock_wire_layer M5
set clock_skew 60
set clock_slew 60
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set hold_margin 10
set test_ports {scan_en test_mode}

# spare cells
# A cluster holds these cells in this order, then the function's own scan flop, all in the
# threshold most of the function uses. Bands of clusters stand a pitch apart over the rows
# between the macro columns, and each free stretch of a band gets clusters at most a pitch
# apart, so that the pockets beside the FIFO get one each.
set spare_flavour ASAP7_75t_R
set spare_cells {inv0 INVx2 inv1 INVx2 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
    aoi22 AOI22xp5 oai22 OAI22xp5 ao22 AO22x1 xor XOR2xp5 buf BUFx4 tie TIELOx1}
set spare_flop SDFHx1
# name, kind, edges (west south east north), pitch and reach in um
set spare_regions {
    {rows rows {{core west} {core south} {core east} {core north}} 21 20}
}
